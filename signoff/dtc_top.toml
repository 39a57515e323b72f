# ============================================================================
# dtc_top.toml  Sign-off configuration of the top level
# ============================================================================
include = ["signoff/dtc_top.limits.toml", "signoff/dtc_top_sources.toml"]
design = "design.json"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
[files]
synth = "build/dtc_top/top_synth/1_synth.v"
def   = "build/dtc_top/top_finish.def"
gds   = "build/dtc_top/top_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/dtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# Chain 4 runs on pclk and keeps the APB budget; chains 0 to 3 run on clk
# and keep the transaction layer's
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The slices are hardened by their own flow. The top reads the routed
# slice's hand-off files, whose Liberty views are written from its netlist
# and parasitics (flow/views.tcl)
# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, so the two low bits of the APB byte address are not decoded"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the test-mode port drives no logic: the reset synchronizers have no bypass, and the shift constraints hold it high beside scan_en"

[[macro]]
name = "dtc_slice"
lef = "build/dtc_slice/handoff/dtc_slice.lef"
gds = "build/dtc_slice/handoff/dtc_slice.gds"
lib = { slow = "build/dtc_slice/handoff/dtc_slice_ss.lib", typical = "build/dtc_slice/handoff/dtc_slice_tt.lib", fast = "build/dtc_slice/handoff/dtc_slice_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top is fed from bumps, not from all of its top straps. The feed points
# (power.sources) stand in signoff/dtc_top_sources.toml, which make
# toplevel-sources writes from the finished layout's M9 straps.
[power]
mode = "func"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains, through the slices, are stitched by the layout flow"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# APB bridge: request into clk, acknowledge and core-reset status into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_regs.init_done"]
reason = "four-phase request and acknowledge of the APB bridge, and the core's initialization status seen in pclk, each through a two-stage synchronizer"

# APB bridge: fields held while the request stands, read data held while the acknowledge stands
[[crossing]]
scheme = "qualified"
from = ["u_apb.held_write", "u_apb.held_addr", "u_apb.held_wdata", "u_apb.core_rdata", "u_apb.core_error"]
reason = "held stable from before the request (or acknowledge) rises until the far side has seen it through its synchronizer"

# Reset synchronizers, the same in both modes
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "shift"]
reason = "each reset is asserted asynchronously and released two edges of its clock later through a two-stage reset synchronizer in its own domain, in func and in shift alike; the constraints bound each reset port to one clk period and check no hold from it"
