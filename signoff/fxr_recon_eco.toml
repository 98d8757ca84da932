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

# The routed base partition. The clock tree and every placed cell are
# frozen, the spare cells with them. The three new flops join existing
# leaf nets as sinks. The AO32 that drove the old next state of
# select_changed lost its loads to the patched cone and was swept out.
[frozen]
start  = "build/fxr_recon/final.def"
keep   = ["clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
except = ["u_mask_select.report$_SDFF_PP0_", "u_mask_select.report_c$_SDFF_PP0_", "u_mask_select.pending$_SDFF_PP0_",
          "_25651_"]
reason = "the three flops of the deferred mask switch are new sinks on existing clock leaf nets, with no clock cell added, moved or resized; the gate _25651_ is removed because the patched cone no longer reads it"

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
