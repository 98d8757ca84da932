# ----------------------------------------------------------------------
# fxr_recon_deep.toml    Deep-buffer partition sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/fxr_recon_deep.limits.toml"
design  = "designs/fxr_recon_deep.json"

# -D stage=floorplan points the layout at the floorplan's DEF (power and
# drop need a routed one)
[vars]
stage = "final"

[files]
synth = "build/fxr_recon_deep/synth.v"
def   = "build/fxr_recon_deep/$stage.def"
gds   = "build/fxr_recon_deep/final.gds"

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
# Coverage exclusions
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "fxr_phase"
text   = ["error_wide < -17'sd512"]
reason = "the latency is unsigned and the target is 256, so the error is never below -256 and the lower clamp cannot act"

# ----------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------

# Sign-off power less macro power, recorded for the block's goal of at
# most 28.5 mW (partition four times and top), which make checks-deep holds
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
