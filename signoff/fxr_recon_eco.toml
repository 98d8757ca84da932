# ----------------------------------------------------------------------
# fxr_recon_eco.toml    Partition sign-off configuration, ECO revision
# ----------------------------------------------------------------------

include = "signoff/fxr_recon.limits.toml"
design  = "designs/fxr_recon_eco.json"

[files]
synth = "build/eco/fxr_recon/synth.v"
def   = "build/eco/fxr_recon/final.def"
gds   = "build/eco/fxr_recon/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fxr_recon.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxr_recon.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------
# Pin budgets, derived in the constraints from the top's
# ----------------------------------------------------------------------

[[timing.port]]
name     = "dmp_*"
input_ns = [0.0, 0.47]

[[timing.port]]
name      = "out_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name     = "reg_req"
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "reg_write"
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "reg_addr*"
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "reg_wdata*"
input_ns = [0.0, 0.40]

[[timing.port]]
name      = "reg_ack"
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "reg_rdata*"
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "rst_n"
input_ns = [0.0, 0.15]

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 0.80]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.80]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.85]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# The routed base partition. The change is made in metal on its spare
# cells, so every cell keeps its master and place, fill included, and
# the clock tree and chains are the base's. The old select gate stays in
# place with its inputs tied. The bound spares' new pins take vias down
# to M1, so M1 to M6 and V1 to V5 change, and the layers below and above
# them are held.
[frozen]
start  = "build/fxr_recon/final.def"
keep   = ["clock_tree", "base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is made in metal on the base's spare cells: every cell, fill included, keeps its master and place"

# ----------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------

# The specification's budget of the ECO, at most 150 cells added or moved
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 150

# ----------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------

# Sign-off power less macro power, recorded for the block's goal of at
# most 28.5 mW (partition four times and top), which make checks holds
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
