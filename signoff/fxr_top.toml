# ----------------------------------------------------------------------
# fxr_top.toml    Top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/fxr_top.limits.toml"
design  = "designs/fxr_top.json"

[files]
synth = "build/fxr_top/synth.v"
def   = "build/fxr_top/final.def"
gds   = "build/fxr_top/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fxr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fxr_top.shift.sdc"]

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
# Hardened partition
# ----------------------------------------------------------------------

[[macro]]
name = "fxr_recon"
lef  = "build/fxr_recon/abstract/fxr_recon.lef"
gds  = "build/fxr_recon/final.gds"
lib  = { slow = "build/fxr_recon/abstract/fxr_recon.SS.lib", typical = "build/fxr_recon/abstract/fxr_recon.TT.lib", fast = "build/fxr_recon/abstract/fxr_recon.FF.lib" }

# ----------------------------------------------------------------------
# Scan and shift-mode port budgets
# ----------------------------------------------------------------------

# The ring domain's chain enters and leaves on bit 19
[[timing.port]]
name     = "scan_in[19]"
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "scan_out[19]"
output_ns = [0.0, 4.5]

[[timing.port]]
name     = "scan_en"
input_ns = [0.0, 0.43]

[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 0.43]

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.53]

[[timing.port]]
name     = "dmp_*"
modes    = ["shift"]
input_ns = [0.0, 0.43]

[[timing.port]]
name      = "dmx_*"
modes     = ["shift"]
output_ns = [0.0, 0.53]

[[timing.port]]
name     = "ring_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
