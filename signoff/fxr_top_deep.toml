# ----------------------------------------------------------------------
# fxr_top_deep.toml    Deep-buffer top-level sign-off configuration
# ----------------------------------------------------------------------

include = "signoff/fxr_top_deep.limits.toml"
design  = "designs/fxr_top_deep.json"

# -D stage=floorplan checks power and drop at the first floorplan
[vars]
stage = "final"

[files]
synth = "build/fxr_top_deep/synth.v"
def   = "build/fxr_top_deep/$stage.def"
gds   = "build/fxr_top_deep/final.gds"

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

# The deep partition keeps the module name fxr_recon, so its own sign-off
# run is named here.
[[macro]]
name = "fxr_recon"
lef  = "build/fxr_recon_deep/abstract/fxr_recon.lef"
gds  = "build/fxr_recon_deep/final.gds"
lib  = { slow = "build/fxr_recon_deep/abstract/fxr_recon.SS.lib", typical = "build/fxr_recon_deep/abstract/fxr_recon.TT.lib", fast = "build/fxr_recon_deep/abstract/fxr_recon.FF.lib" }
report = "build/signoff/fxr_recon_deep/report.json"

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

# ----------------------------------------------------------------------
# Crossings, all inside the ring stop
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous core reset pin, asserted at once and released through two stages on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "asynchronous ring reset pin, asserted at once and released through two stages on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_stop.u_ring_side.req", "u_ring_stop.u_ring_core.ack", "u_ring_stop.u_ring_core.ready"]
reason = "levels of the four-phase handshake and the core's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.u_ring_side.cmd_write", "u_ring_stop.u_ring_side.cmd_wdata", "u_ring_stop.u_ring_side.cmd_target", "u_ring_stop.u_ring_side.cmd_addr"]
reason = "command fields held stable while the request level is high, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_stop.u_ring_core.resp_error", "u_ring_stop.u_ring_core.resp_rdata"]
reason = "response fields held stable while the acknowledge level is high, taken on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "fxr_align"
text   = ["default: begin"]
reason = "the state register holds only WAIT, CAPTURE and READ, reset to WAIT, and no transition writes the fourth code"

[[coverage.exclude]]
module = "fxr_ring_core"
text   = ["default: begin"]
reason = "the state register holds only IDLE, ACCESS and RESPONSE, reset to IDLE, and no transition writes the fourth code"

[[coverage.exclude]]
module = "fxr_phase"
text   = ["error_wide < -17'sd512"]
reason = "the latency is unsigned and the target is 256, so the error is never below -256 and the lower clamp cannot act"

# ----------------------------------------------------------------------
# Standard-cell power
# ----------------------------------------------------------------------

# Sign-off power less macro power, recorded for the block's goal of at
# most 28.5 mW (partition four times and top), which make checks holds
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
