# ============================================================================
# dtc_slice.toml  Sign-off configuration of the slice
# ============================================================================
include = "signoff/dtc_slice.limits.toml"
design = "designs/dtc_slice.json"

[files]
synth = "build/dtc_slice/1_synth.v"
def = "build/dtc_slice/11_finish.def"
gds = "build/dtc_slice/12_gds.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/dtc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtc_slice_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: registered boundary, 40% of the period on each side
# ----------------------------------------------------------------------------
# Requests from the router, the registered core reset and the scan inputs
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Responses to the router
[[timing.port]]
name = "rs_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# Scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["rq_accepted_entry[4]", "rq_compare_entry[4]", "rq_walkword_entry[4]"]
reason = "entry indices are 5 bits wide for up to 32 MSHR entries; with 16 entries the top bit is never read"
