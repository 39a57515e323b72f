# ============================================================================
# dtc_top.toml  Sign-off configuration of the top level
# ============================================================================
include = "signoff/dtc_top.limits.toml"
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
# The top is fed from bumps, not from all of its top straps: each rail has a
# bump every 40 um on its M9 straps (under the 50 um that the budget of 1.5%
# assumes), the ground's rows half a pitch from the supply's, and a 16 um pad
# feeds its strap along its length, so each bump gives five points 3 um apart.
# The points are written by flow/top_pdn.tcl (reports/top_sources.toml of the
# top's build) and copied here; they move with the floorplan.
[power]
mode = "func"
sources.VDD = [
    ["M9", 15.000, 6.913], ["M9", 15.000, 9.913], ["M9", 15.000, 12.913], ["M9", 15.000, 15.913],
    ["M9", 15.000, 18.913], ["M9", 15.000, 46.913], ["M9", 15.000, 49.913], ["M9", 15.000, 52.913],
    ["M9", 15.000, 55.913], ["M9", 15.000, 58.913], ["M9", 15.000, 86.913], ["M9", 15.000, 89.913],
    ["M9", 15.000, 92.913], ["M9", 15.000, 95.913], ["M9", 15.000, 98.913], ["M9", 15.000, 126.913],
    ["M9", 15.000, 129.913], ["M9", 15.000, 132.913], ["M9", 15.000, 135.913], ["M9", 15.000, 138.913],
    ["M9", 15.000, 166.913], ["M9", 15.000, 169.913], ["M9", 15.000, 172.913], ["M9", 15.000, 175.913],
    ["M9", 15.000, 178.913], ["M9", 15.000, 206.913], ["M9", 15.000, 209.913], ["M9", 15.000, 212.913],
    ["M9", 15.000, 215.913], ["M9", 15.000, 218.913], ["M9", 15.000, 246.913], ["M9", 15.000, 249.913],
    ["M9", 15.000, 252.913], ["M9", 15.000, 255.913], ["M9", 15.000, 258.913], ["M9", 15.000, 286.913],
    ["M9", 15.000, 289.913], ["M9", 15.000, 292.913], ["M9", 15.000, 295.913], ["M9", 15.000, 298.913],
    ["M9", 15.000, 326.913], ["M9", 15.000, 329.913], ["M9", 15.000, 332.913], ["M9", 15.000, 335.913],
    ["M9", 55.000, 6.913], ["M9", 55.000, 9.913], ["M9", 55.000, 12.913], ["M9", 55.000, 15.913],
    ["M9", 55.000, 18.913], ["M9", 55.000, 46.913], ["M9", 55.000, 49.913], ["M9", 55.000, 52.913],
    ["M9", 55.000, 55.913], ["M9", 55.000, 58.913], ["M9", 55.000, 86.913], ["M9", 55.000, 89.913],
    ["M9", 55.000, 92.913], ["M9", 55.000, 95.913], ["M9", 55.000, 98.913], ["M9", 55.000, 126.913],
    ["M9", 55.000, 129.913], ["M9", 55.000, 132.913], ["M9", 55.000, 135.913], ["M9", 55.000, 138.913],
    ["M9", 55.000, 166.913], ["M9", 55.000, 169.913], ["M9", 55.000, 172.913], ["M9", 55.000, 175.913],
    ["M9", 55.000, 178.913], ["M9", 55.000, 206.913], ["M9", 55.000, 209.913], ["M9", 55.000, 212.913],
    ["M9", 55.000, 215.913], ["M9", 55.000, 218.913], ["M9", 55.000, 246.913], ["M9", 55.000, 249.913],
    ["M9", 55.000, 252.913], ["M9", 55.000, 255.913], ["M9", 55.000, 258.913], ["M9", 55.000, 286.913],
    ["M9", 55.000, 289.913], ["M9", 55.000, 292.913], ["M9", 55.000, 295.913], ["M9", 55.000, 298.913],
    ["M9", 55.000, 326.913], ["M9", 55.000, 329.913], ["M9", 55.000, 332.913], ["M9", 55.000, 335.913],
    ["M9", 95.000, 6.913], ["M9", 95.000, 9.913], ["M9", 95.000, 12.913], ["M9", 95.000, 15.913],
    ["M9", 95.000, 18.913], ["M9", 95.000, 46.913], ["M9", 95.000, 49.913], ["M9", 95.000, 52.913],
    ["M9", 95.000, 55.913], ["M9", 95.000, 58.913], ["M9", 95.000, 86.913], ["M9", 95.000, 89.913],
    ["M9", 95.000, 92.913], ["M9", 95.000, 95.913], ["M9", 95.000, 98.913], ["M9", 95.000, 126.913],
    ["M9", 95.000, 129.913], ["M9", 95.000, 132.913], ["M9", 95.000, 135.913], ["M9", 95.000, 138.913],
    ["M9", 95.000, 166.913], ["M9", 95.000, 169.913], ["M9", 95.000, 172.913], ["M9", 95.000, 175.913],
    ["M9", 95.000, 178.913], ["M9", 95.000, 206.913], ["M9", 95.000, 209.913], ["M9", 95.000, 212.913],
    ["M9", 95.000, 215.913], ["M9", 95.000, 218.913], ["M9", 95.000, 246.913], ["M9", 95.000, 249.913],
    ["M9", 95.000, 252.913], ["M9", 95.000, 255.913], ["M9", 95.000, 258.913], ["M9", 95.000, 286.913],
    ["M9", 95.000, 289.913], ["M9", 95.000, 292.913], ["M9", 95.000, 295.913], ["M9", 95.000, 298.913],
    ["M9", 95.000, 326.913], ["M9", 95.000, 329.913], ["M9", 95.000, 332.913], ["M9", 95.000, 335.913],
    ["M9", 135.000, 6.913], ["M9", 135.000, 9.913], ["M9", 135.000, 12.913], ["M9", 135.000, 15.913],
    ["M9", 135.000, 18.913], ["M9", 135.000, 46.913], ["M9", 135.000, 49.913], ["M9", 135.000, 52.913],
    ["M9", 135.000, 55.913], ["M9", 135.000, 58.913], ["M9", 135.000, 86.913], ["M9", 135.000, 89.913],
    ["M9", 135.000, 92.913], ["M9", 135.000, 95.913], ["M9", 135.000, 98.913], ["M9", 135.000, 126.913],
    ["M9", 135.000, 129.913], ["M9", 135.000, 132.913], ["M9", 135.000, 135.913], ["M9", 135.000, 138.913],
    ["M9", 135.000, 166.913], ["M9", 135.000, 169.913], ["M9", 135.000, 172.913], ["M9", 135.000, 175.913],
    ["M9", 135.000, 178.913], ["M9", 135.000, 206.913], ["M9", 135.000, 209.913], ["M9", 135.000, 212.913],
    ["M9", 135.000, 215.913], ["M9", 135.000, 218.913], ["M9", 135.000, 246.913], ["M9", 135.000, 249.913],
    ["M9", 135.000, 252.913], ["M9", 135.000, 255.913], ["M9", 135.000, 258.913], ["M9", 135.000, 286.913],
    ["M9", 135.000, 289.913], ["M9", 135.000, 292.913], ["M9", 135.000, 295.913], ["M9", 135.000, 298.913],
    ["M9", 135.000, 326.913], ["M9", 135.000, 329.913], ["M9", 135.000, 332.913], ["M9", 135.000, 335.913],
    ["M9", 175.000, 6.913], ["M9", 175.000, 9.913], ["M9", 175.000, 12.913], ["M9", 175.000, 15.913],
    ["M9", 175.000, 18.913], ["M9", 175.000, 46.913], ["M9", 175.000, 49.913], ["M9", 175.000, 52.913],
    ["M9", 175.000, 55.913], ["M9", 175.000, 58.913], ["M9", 175.000, 86.913], ["M9", 175.000, 89.913],
    ["M9", 175.000, 92.913], ["M9", 175.000, 95.913], ["M9", 175.000, 98.913], ["M9", 175.000, 126.913],
    ["M9", 175.000, 129.913], ["M9", 175.000, 132.913], ["M9", 175.000, 135.913], ["M9", 175.000, 138.913],
    ["M9", 175.000, 166.913], ["M9", 175.000, 169.913], ["M9", 175.000, 172.913], ["M9", 175.000, 175.913],
    ["M9", 175.000, 178.913], ["M9", 175.000, 206.913], ["M9", 175.000, 209.913], ["M9", 175.000, 212.913],
    ["M9", 175.000, 215.913], ["M9", 175.000, 218.913], ["M9", 175.000, 246.913], ["M9", 175.000, 249.913],
    ["M9", 175.000, 252.913], ["M9", 175.000, 255.913], ["M9", 175.000, 258.913], ["M9", 175.000, 286.913],
    ["M9", 175.000, 289.913], ["M9", 175.000, 292.913], ["M9", 175.000, 295.913], ["M9", 175.000, 298.913],
    ["M9", 175.000, 326.913], ["M9", 175.000, 329.913], ["M9", 175.000, 332.913], ["M9", 175.000, 335.913],
    ["M9", 195.000, 6.913], ["M9", 195.000, 9.913], ["M9", 195.000, 12.913], ["M9", 195.000, 15.913],
    ["M9", 195.000, 18.913], ["M9", 195.000, 46.913], ["M9", 195.000, 49.913], ["M9", 195.000, 52.913],
    ["M9", 195.000, 55.913], ["M9", 195.000, 58.913], ["M9", 195.000, 86.913], ["M9", 195.000, 89.913],
    ["M9", 195.000, 92.913], ["M9", 195.000, 95.913], ["M9", 195.000, 98.913], ["M9", 195.000, 126.913],
    ["M9", 195.000, 129.913], ["M9", 195.000, 132.913], ["M9", 195.000, 135.913], ["M9", 195.000, 138.913],
    ["M9", 195.000, 166.913], ["M9", 195.000, 169.913], ["M9", 195.000, 172.913], ["M9", 195.000, 175.913],
    ["M9", 195.000, 178.913], ["M9", 195.000, 206.913], ["M9", 195.000, 209.913], ["M9", 195.000, 212.913],
    ["M9", 195.000, 215.913], ["M9", 195.000, 218.913], ["M9", 195.000, 246.913], ["M9", 195.000, 249.913],
    ["M9", 195.000, 252.913], ["M9", 195.000, 255.913], ["M9", 195.000, 258.913], ["M9", 195.000, 286.913],
    ["M9", 195.000, 289.913], ["M9", 195.000, 292.913], ["M9", 195.000, 295.913], ["M9", 195.000, 298.913],
    ["M9", 195.000, 326.913], ["M9", 195.000, 329.913], ["M9", 195.000, 332.913], ["M9", 195.000, 335.913],
    ["M9", 235.000, 6.913], ["M9", 235.000, 9.913], ["M9", 235.000, 12.913], ["M9", 235.000, 15.913],
    ["M9", 235.000, 18.913], ["M9", 235.000, 46.913], ["M9", 235.000, 49.913], ["M9", 235.000, 52.913],
    ["M9", 235.000, 55.913], ["M9", 235.000, 58.913], ["M9", 235.000, 86.913], ["M9", 235.000, 89.913],
    ["M9", 235.000, 92.913], ["M9", 235.000, 95.913], ["M9", 235.000, 98.913], ["M9", 235.000, 126.913],
    ["M9", 235.000, 129.913], ["M9", 235.000, 132.913], ["M9", 235.000, 135.913], ["M9", 235.000, 138.913],
    ["M9", 235.000, 166.913], ["M9", 235.000, 169.913], ["M9", 235.000, 172.913], ["M9", 235.000, 175.913],
    ["M9", 235.000, 178.913], ["M9", 235.000, 206.913], ["M9", 235.000, 209.913], ["M9", 235.000, 212.913],
    ["M9", 235.000, 215.913], ["M9", 235.000, 218.913], ["M9", 235.000, 246.913], ["M9", 235.000, 249.913],
    ["M9", 235.000, 252.913], ["M9", 235.000, 255.913], ["M9", 235.000, 258.913], ["M9", 235.000, 286.913],
    ["M9", 235.000, 289.913], ["M9", 235.000, 292.913], ["M9", 235.000, 295.913], ["M9", 235.000, 298.913],
    ["M9", 235.000, 326.913], ["M9", 235.000, 329.913], ["M9", 235.000, 332.913], ["M9", 235.000, 335.913],
    ["M9", 275.000, 6.913], ["M9", 275.000, 9.913], ["M9", 275.000, 12.913], ["M9", 275.000, 15.913],
    ["M9", 275.000, 18.913], ["M9", 275.000, 46.913], ["M9", 275.000, 49.913], ["M9", 275.000, 52.913],
    ["M9", 275.000, 55.913], ["M9", 275.000, 58.913], ["M9", 275.000, 86.913], ["M9", 275.000, 89.913],
    ["M9", 275.000, 92.913], ["M9", 275.000, 95.913], ["M9", 275.000, 98.913], ["M9", 275.000, 126.913],
    ["M9", 275.000, 129.913], ["M9", 275.000, 132.913], ["M9", 275.000, 135.913], ["M9", 275.000, 138.913],
    ["M9", 275.000, 166.913], ["M9", 275.000, 169.913], ["M9", 275.000, 172.913], ["M9", 275.000, 175.913],
    ["M9", 275.000, 178.913], ["M9", 275.000, 206.913], ["M9", 275.000, 209.913], ["M9", 275.000, 212.913],
    ["M9", 275.000, 215.913], ["M9", 275.000, 218.913], ["M9", 275.000, 246.913], ["M9", 275.000, 249.913],
    ["M9", 275.000, 252.913], ["M9", 275.000, 255.913], ["M9", 275.000, 258.913], ["M9", 275.000, 286.913],
    ["M9", 275.000, 289.913], ["M9", 275.000, 292.913], ["M9", 275.000, 295.913], ["M9", 275.000, 298.913],
    ["M9", 275.000, 326.913], ["M9", 275.000, 329.913], ["M9", 275.000, 332.913], ["M9", 275.000, 335.913],
    ["M9", 315.000, 6.913], ["M9", 315.000, 9.913], ["M9", 315.000, 12.913], ["M9", 315.000, 15.913],
    ["M9", 315.000, 18.913], ["M9", 315.000, 46.913], ["M9", 315.000, 49.913], ["M9", 315.000, 52.913],
    ["M9", 315.000, 55.913], ["M9", 315.000, 58.913], ["M9", 315.000, 86.913], ["M9", 315.000, 89.913],
    ["M9", 315.000, 92.913], ["M9", 315.000, 95.913], ["M9", 315.000, 98.913], ["M9", 315.000, 126.913],
    ["M9", 315.000, 129.913], ["M9", 315.000, 132.913], ["M9", 315.000, 135.913], ["M9", 315.000, 138.913],
    ["M9", 315.000, 166.913], ["M9", 315.000, 169.913], ["M9", 315.000, 172.913], ["M9", 315.000, 175.913],
    ["M9", 315.000, 178.913], ["M9", 315.000, 206.913], ["M9", 315.000, 209.913], ["M9", 315.000, 212.913],
    ["M9", 315.000, 215.913], ["M9", 315.000, 218.913], ["M9", 315.000, 246.913], ["M9", 315.000, 249.913],
    ["M9", 315.000, 252.913], ["M9", 315.000, 255.913], ["M9", 315.000, 258.913], ["M9", 315.000, 286.913],
    ["M9", 315.000, 289.913], ["M9", 315.000, 292.913], ["M9", 315.000, 295.913], ["M9", 315.000, 298.913],
    ["M9", 315.000, 326.913], ["M9", 315.000, 329.913], ["M9", 315.000, 332.913], ["M9", 315.000, 335.913],
    ["M9", 339.716, 6.913], ["M9", 339.716, 9.913], ["M9", 339.716, 12.913], ["M9", 339.716, 15.913],
    ["M9", 339.716, 18.913], ["M9", 339.716, 46.913], ["M9", 339.716, 49.913], ["M9", 339.716, 52.913],
    ["M9", 339.716, 55.913], ["M9", 339.716, 58.913], ["M9", 339.716, 86.913], ["M9", 339.716, 89.913],
    ["M9", 339.716, 92.913], ["M9", 339.716, 95.913], ["M9", 339.716, 98.913], ["M9", 339.716, 126.913],
    ["M9", 339.716, 129.913], ["M9", 339.716, 132.913], ["M9", 339.716, 135.913], ["M9", 339.716, 138.913],
    ["M9", 339.716, 166.913], ["M9", 339.716, 169.913], ["M9", 339.716, 172.913], ["M9", 339.716, 175.913],
    ["M9", 339.716, 178.913], ["M9", 339.716, 206.913], ["M9", 339.716, 209.913], ["M9", 339.716, 212.913],
    ["M9", 339.716, 215.913], ["M9", 339.716, 218.913], ["M9", 339.716, 246.913], ["M9", 339.716, 249.913],
    ["M9", 339.716, 252.913], ["M9", 339.716, 255.913], ["M9", 339.716, 258.913], ["M9", 339.716, 286.913],
    ["M9", 339.716, 289.913], ["M9", 339.716, 292.913], ["M9", 339.716, 295.913], ["M9", 339.716, 298.913],
    ["M9", 339.716, 326.913], ["M9", 339.716, 329.913], ["M9", 339.716, 332.913], ["M9", 339.716, 335.913],
    ["M9", 375.000, 6.913], ["M9", 375.000, 9.913], ["M9", 375.000, 12.913], ["M9", 375.000, 15.913],
    ["M9", 375.000, 18.913], ["M9", 375.000, 46.913], ["M9", 375.000, 49.913], ["M9", 375.000, 52.913],
    ["M9", 375.000, 55.913], ["M9", 375.000, 58.913], ["M9", 375.000, 86.913], ["M9", 375.000, 89.913],
    ["M9", 375.000, 92.913], ["M9", 375.000, 95.913], ["M9", 375.000, 98.913], ["M9", 375.000, 126.913],
    ["M9", 375.000, 129.913], ["M9", 375.000, 132.913], ["M9", 375.000, 135.913], ["M9", 375.000, 138.913],
    ["M9", 375.000, 166.913], ["M9", 375.000, 169.913], ["M9", 375.000, 172.913], ["M9", 375.000, 175.913],
    ["M9", 375.000, 178.913], ["M9", 375.000, 206.913], ["M9", 375.000, 209.913], ["M9", 375.000, 212.913],
    ["M9", 375.000, 215.913], ["M9", 375.000, 218.913], ["M9", 375.000, 246.913], ["M9", 375.000, 249.913],
    ["M9", 375.000, 252.913], ["M9", 375.000, 255.913], ["M9", 375.000, 258.913], ["M9", 375.000, 286.913],
    ["M9", 375.000, 289.913], ["M9", 375.000, 292.913], ["M9", 375.000, 295.913], ["M9", 375.000, 298.913],
    ["M9", 375.000, 326.913], ["M9", 375.000, 329.913], ["M9", 375.000, 332.913], ["M9", 375.000, 335.913],
    ["M9", 415.000, 6.913], ["M9", 415.000, 9.913], ["M9", 415.000, 12.913], ["M9", 415.000, 15.913],
    ["M9", 415.000, 18.913], ["M9", 415.000, 46.913], ["M9", 415.000, 49.913], ["M9", 415.000, 52.913],
    ["M9", 415.000, 55.913], ["M9", 415.000, 58.913], ["M9", 415.000, 86.913], ["M9", 415.000, 89.913],
    ["M9", 415.000, 92.913], ["M9", 415.000, 95.913], ["M9", 415.000, 98.913], ["M9", 415.000, 126.913],
    ["M9", 415.000, 129.913], ["M9", 415.000, 132.913], ["M9", 415.000, 135.913], ["M9", 415.000, 138.913],
    ["M9", 415.000, 166.913], ["M9", 415.000, 169.913], ["M9", 415.000, 172.913], ["M9", 415.000, 175.913],
    ["M9", 415.000, 178.913], ["M9", 415.000, 206.913], ["M9", 415.000, 209.913], ["M9", 415.000, 212.913],
    ["M9", 415.000, 215.913], ["M9", 415.000, 218.913], ["M9", 415.000, 246.913], ["M9", 415.000, 249.913],
    ["M9", 415.000, 252.913], ["M9", 415.000, 255.913], ["M9", 415.000, 258.913], ["M9", 415.000, 286.913],
    ["M9", 415.000, 289.913], ["M9", 415.000, 292.913], ["M9", 415.000, 295.913], ["M9", 415.000, 298.913],
    ["M9", 415.000, 326.913], ["M9", 415.000, 329.913], ["M9", 415.000, 332.913], ["M9", 415.000, 335.913],
    ["M9", 455.000, 6.913], ["M9", 455.000, 9.913], ["M9", 455.000, 12.913], ["M9", 455.000, 15.913],
    ["M9", 455.000, 18.913], ["M9", 455.000, 46.913], ["M9", 455.000, 49.913], ["M9", 455.000, 52.913],
    ["M9", 455.000, 55.913], ["M9", 455.000, 58.913], ["M9", 455.000, 86.913], ["M9", 455.000, 89.913],
    ["M9", 455.000, 92.913], ["M9", 455.000, 95.913], ["M9", 455.000, 98.913], ["M9", 455.000, 126.913],
    ["M9", 455.000, 129.913], ["M9", 455.000, 132.913], ["M9", 455.000, 135.913], ["M9", 455.000, 138.913],
    ["M9", 455.000, 166.913], ["M9", 455.000, 169.913], ["M9", 455.000, 172.913], ["M9", 455.000, 175.913],
    ["M9", 455.000, 178.913], ["M9", 455.000, 206.913], ["M9", 455.000, 209.913], ["M9", 455.000, 212.913],
    ["M9", 455.000, 215.913], ["M9", 455.000, 218.913], ["M9", 455.000, 246.913], ["M9", 455.000, 249.913],
    ["M9", 455.000, 252.913], ["M9", 455.000, 255.913], ["M9", 455.000, 258.913], ["M9", 455.000, 286.913],
    ["M9", 455.000, 289.913], ["M9", 455.000, 292.913], ["M9", 455.000, 295.913], ["M9", 455.000, 298.913],
    ["M9", 455.000, 326.913], ["M9", 455.000, 329.913], ["M9", 455.000, 332.913], ["M9", 455.000, 335.913],
    ["M9", 495.000, 6.913], ["M9", 495.000, 9.913], ["M9", 495.000, 12.913], ["M9", 495.000, 15.913],
    ["M9", 495.000, 18.913], ["M9", 495.000, 46.913], ["M9", 495.000, 49.913], ["M9", 495.000, 52.913],
    ["M9", 495.000, 55.913], ["M9", 495.000, 58.913], ["M9", 495.000, 86.913], ["M9", 495.000, 89.913],
    ["M9", 495.000, 92.913], ["M9", 495.000, 95.913], ["M9", 495.000, 98.913], ["M9", 495.000, 126.913],
    ["M9", 495.000, 129.913], ["M9", 495.000, 132.913], ["M9", 495.000, 135.913], ["M9", 495.000, 138.913],
    ["M9", 495.000, 166.913], ["M9", 495.000, 169.913], ["M9", 495.000, 172.913], ["M9", 495.000, 175.913],
    ["M9", 495.000, 178.913], ["M9", 495.000, 206.913], ["M9", 495.000, 209.913], ["M9", 495.000, 212.913],
    ["M9", 495.000, 215.913], ["M9", 495.000, 218.913], ["M9", 495.000, 246.913], ["M9", 495.000, 249.913],
    ["M9", 495.000, 252.913], ["M9", 495.000, 255.913], ["M9", 495.000, 258.913], ["M9", 495.000, 286.913],
    ["M9", 495.000, 289.913], ["M9", 495.000, 292.913], ["M9", 495.000, 295.913], ["M9", 495.000, 298.913],
    ["M9", 495.000, 326.913], ["M9", 495.000, 329.913], ["M9", 495.000, 332.913], ["M9", 495.000, 335.913],
    ["M9", 515.000, 6.913], ["M9", 515.000, 9.913], ["M9", 515.000, 12.913], ["M9", 515.000, 15.913],
    ["M9", 515.000, 18.913], ["M9", 515.000, 46.913], ["M9", 515.000, 49.913], ["M9", 515.000, 52.913],
    ["M9", 515.000, 55.913], ["M9", 515.000, 58.913], ["M9", 515.000, 86.913], ["M9", 515.000, 89.913],
    ["M9", 515.000, 92.913], ["M9", 515.000, 95.913], ["M9", 515.000, 98.913], ["M9", 515.000, 126.913],
    ["M9", 515.000, 129.913], ["M9", 515.000, 132.913], ["M9", 515.000, 135.913], ["M9", 515.000, 138.913],
    ["M9", 515.000, 166.913], ["M9", 515.000, 169.913], ["M9", 515.000, 172.913], ["M9", 515.000, 175.913],
    ["M9", 515.000, 178.913], ["M9", 515.000, 206.913], ["M9", 515.000, 209.913], ["M9", 515.000, 212.913],
    ["M9", 515.000, 215.913], ["M9", 515.000, 218.913], ["M9", 515.000, 246.913], ["M9", 515.000, 249.913],
    ["M9", 515.000, 252.913], ["M9", 515.000, 255.913], ["M9", 515.000, 258.913], ["M9", 515.000, 286.913],
    ["M9", 515.000, 289.913], ["M9", 515.000, 292.913], ["M9", 515.000, 295.913], ["M9", 515.000, 298.913],
    ["M9", 515.000, 326.913], ["M9", 515.000, 329.913], ["M9", 515.000, 332.913], ["M9", 515.000, 335.913],
    ["M9", 555.000, 6.913], ["M9", 555.000, 9.913], ["M9", 555.000, 12.913], ["M9", 555.000, 15.913],
    ["M9", 555.000, 18.913], ["M9", 555.000, 46.913], ["M9", 555.000, 49.913], ["M9", 555.000, 52.913],
    ["M9", 555.000, 55.913], ["M9", 555.000, 58.913], ["M9", 555.000, 86.913], ["M9", 555.000, 89.913],
    ["M9", 555.000, 92.913], ["M9", 555.000, 95.913], ["M9", 555.000, 98.913], ["M9", 555.000, 126.913],
    ["M9", 555.000, 129.913], ["M9", 555.000, 132.913], ["M9", 555.000, 135.913], ["M9", 555.000, 138.913],
    ["M9", 555.000, 166.913], ["M9", 555.000, 169.913], ["M9", 555.000, 172.913], ["M9", 555.000, 175.913],
    ["M9", 555.000, 178.913], ["M9", 555.000, 206.913], ["M9", 555.000, 209.913], ["M9", 555.000, 212.913],
    ["M9", 555.000, 215.913], ["M9", 555.000, 218.913], ["M9", 555.000, 246.913], ["M9", 555.000, 249.913],
    ["M9", 555.000, 252.913], ["M9", 555.000, 255.913], ["M9", 555.000, 258.913], ["M9", 555.000, 286.913],
    ["M9", 555.000, 289.913], ["M9", 555.000, 292.913], ["M9", 555.000, 295.913], ["M9", 555.000, 298.913],
    ["M9", 555.000, 326.913], ["M9", 555.000, 329.913], ["M9", 555.000, 332.913], ["M9", 555.000, 335.913],
    ["M9", 595.000, 6.913], ["M9", 595.000, 9.913], ["M9", 595.000, 12.913], ["M9", 595.000, 15.913],
    ["M9", 595.000, 18.913], ["M9", 595.000, 46.913], ["M9", 595.000, 49.913], ["M9", 595.000, 52.913],
    ["M9", 595.000, 55.913], ["M9", 595.000, 58.913], ["M9", 595.000, 86.913], ["M9", 595.000, 89.913],
    ["M9", 595.000, 92.913], ["M9", 595.000, 95.913], ["M9", 595.000, 98.913], ["M9", 595.000, 126.913],
    ["M9", 595.000, 129.913], ["M9", 595.000, 132.913], ["M9", 595.000, 135.913], ["M9", 595.000, 138.913],
    ["M9", 595.000, 166.913], ["M9", 595.000, 169.913], ["M9", 595.000, 172.913], ["M9", 595.000, 175.913],
    ["M9", 595.000, 178.913], ["M9", 595.000, 206.913], ["M9", 595.000, 209.913], ["M9", 595.000, 212.913],
    ["M9", 595.000, 215.913], ["M9", 595.000, 218.913], ["M9", 595.000, 246.913], ["M9", 595.000, 249.913],
    ["M9", 595.000, 252.913], ["M9", 595.000, 255.913], ["M9", 595.000, 258.913], ["M9", 595.000, 286.913],
    ["M9", 595.000, 289.913], ["M9", 595.000, 292.913], ["M9", 595.000, 295.913], ["M9", 595.000, 298.913],
    ["M9", 595.000, 326.913], ["M9", 595.000, 329.913], ["M9", 595.000, 332.913], ["M9", 595.000, 335.913],
    ["M9", 635.000, 6.913], ["M9", 635.000, 9.913], ["M9", 635.000, 12.913], ["M9", 635.000, 15.913],
    ["M9", 635.000, 18.913], ["M9", 635.000, 46.913], ["M9", 635.000, 49.913], ["M9", 635.000, 52.913],
    ["M9", 635.000, 55.913], ["M9", 635.000, 58.913], ["M9", 635.000, 86.913], ["M9", 635.000, 89.913],
    ["M9", 635.000, 92.913], ["M9", 635.000, 95.913], ["M9", 635.000, 98.913], ["M9", 635.000, 126.913],
    ["M9", 635.000, 129.913], ["M9", 635.000, 132.913], ["M9", 635.000, 135.913], ["M9", 635.000, 138.913],
    ["M9", 635.000, 166.913], ["M9", 635.000, 169.913], ["M9", 635.000, 172.913], ["M9", 635.000, 175.913],
    ["M9", 635.000, 178.913], ["M9", 635.000, 206.913], ["M9", 635.000, 209.913], ["M9", 635.000, 212.913],
    ["M9", 635.000, 215.913], ["M9", 635.000, 218.913], ["M9", 635.000, 246.913], ["M9", 635.000, 249.913],
    ["M9", 635.000, 252.913], ["M9", 635.000, 255.913], ["M9", 635.000, 258.913], ["M9", 635.000, 286.913],
    ["M9", 635.000, 289.913], ["M9", 635.000, 292.913], ["M9", 635.000, 295.913], ["M9", 635.000, 298.913],
    ["M9", 635.000, 326.913], ["M9", 635.000, 329.913], ["M9", 635.000, 332.913], ["M9", 635.000, 335.913],
    ["M9", 675.000, 6.913], ["M9", 675.000, 9.913], ["M9", 675.000, 12.913], ["M9", 675.000, 15.913],
    ["M9", 675.000, 18.913], ["M9", 675.000, 46.913], ["M9", 675.000, 49.913], ["M9", 675.000, 52.913],
    ["M9", 675.000, 55.913], ["M9", 675.000, 58.913], ["M9", 675.000, 86.913], ["M9", 675.000, 89.913],
    ["M9", 675.000, 92.913], ["M9", 675.000, 95.913], ["M9", 675.000, 98.913], ["M9", 675.000, 126.913],
    ["M9", 675.000, 129.913], ["M9", 675.000, 132.913], ["M9", 675.000, 135.913], ["M9", 675.000, 138.913],
    ["M9", 675.000, 166.913], ["M9", 675.000, 169.913], ["M9", 675.000, 172.913], ["M9", 675.000, 175.913],
    ["M9", 675.000, 178.913], ["M9", 675.000, 206.913], ["M9", 675.000, 209.913], ["M9", 675.000, 212.913],
    ["M9", 675.000, 215.913], ["M9", 675.000, 218.913], ["M9", 675.000, 246.913], ["M9", 675.000, 249.913],
    ["M9", 675.000, 252.913], ["M9", 675.000, 255.913], ["M9", 675.000, 258.913], ["M9", 675.000, 286.913],
    ["M9", 675.000, 289.913], ["M9", 675.000, 292.913], ["M9", 675.000, 295.913], ["M9", 675.000, 298.913],
    ["M9", 675.000, 326.913], ["M9", 675.000, 329.913], ["M9", 675.000, 332.913], ["M9", 675.000, 335.913]
]
sources.VSS = [
    ["M9", 5.000, 26.529], ["M9", 5.000, 29.529], ["M9", 5.000, 32.529], ["M9", 5.000, 35.529],
    ["M9", 5.000, 38.529], ["M9", 5.000, 66.529], ["M9", 5.000, 69.529], ["M9", 5.000, 72.529],
    ["M9", 5.000, 75.529], ["M9", 5.000, 78.529], ["M9", 5.000, 106.529], ["M9", 5.000, 109.529],
    ["M9", 5.000, 112.529], ["M9", 5.000, 115.529], ["M9", 5.000, 118.529], ["M9", 5.000, 146.529],
    ["M9", 5.000, 149.529], ["M9", 5.000, 152.529], ["M9", 5.000, 155.529], ["M9", 5.000, 158.529],
    ["M9", 5.000, 186.529], ["M9", 5.000, 189.529], ["M9", 5.000, 192.529], ["M9", 5.000, 195.529],
    ["M9", 5.000, 198.529], ["M9", 5.000, 226.529], ["M9", 5.000, 229.529], ["M9", 5.000, 232.529],
    ["M9", 5.000, 235.529], ["M9", 5.000, 238.529], ["M9", 5.000, 266.529], ["M9", 5.000, 269.529],
    ["M9", 5.000, 272.529], ["M9", 5.000, 275.529], ["M9", 5.000, 278.529], ["M9", 5.000, 306.529],
    ["M9", 5.000, 309.529], ["M9", 5.000, 312.529], ["M9", 5.000, 315.529], ["M9", 5.000, 318.529],
    ["M9", 45.000, 26.529], ["M9", 45.000, 29.529], ["M9", 45.000, 32.529], ["M9", 45.000, 35.529],
    ["M9", 45.000, 38.529], ["M9", 45.000, 66.529], ["M9", 45.000, 69.529], ["M9", 45.000, 72.529],
    ["M9", 45.000, 75.529], ["M9", 45.000, 78.529], ["M9", 45.000, 106.529], ["M9", 45.000, 109.529],
    ["M9", 45.000, 112.529], ["M9", 45.000, 115.529], ["M9", 45.000, 118.529], ["M9", 45.000, 146.529],
    ["M9", 45.000, 149.529], ["M9", 45.000, 152.529], ["M9", 45.000, 155.529], ["M9", 45.000, 158.529],
    ["M9", 45.000, 186.529], ["M9", 45.000, 189.529], ["M9", 45.000, 192.529], ["M9", 45.000, 195.529],
    ["M9", 45.000, 198.529], ["M9", 45.000, 226.529], ["M9", 45.000, 229.529], ["M9", 45.000, 232.529],
    ["M9", 45.000, 235.529], ["M9", 45.000, 238.529], ["M9", 45.000, 266.529], ["M9", 45.000, 269.529],
    ["M9", 45.000, 272.529], ["M9", 45.000, 275.529], ["M9", 45.000, 278.529], ["M9", 45.000, 306.529],
    ["M9", 45.000, 309.529], ["M9", 45.000, 312.529], ["M9", 45.000, 315.529], ["M9", 45.000, 318.529],
    ["M9", 85.000, 26.529], ["M9", 85.000, 29.529], ["M9", 85.000, 32.529], ["M9", 85.000, 35.529],
    ["M9", 85.000, 38.529], ["M9", 85.000, 66.529], ["M9", 85.000, 69.529], ["M9", 85.000, 72.529],
    ["M9", 85.000, 75.529], ["M9", 85.000, 78.529], ["M9", 85.000, 106.529], ["M9", 85.000, 109.529],
    ["M9", 85.000, 112.529], ["M9", 85.000, 115.529], ["M9", 85.000, 118.529], ["M9", 85.000, 146.529],
    ["M9", 85.000, 149.529], ["M9", 85.000, 152.529], ["M9", 85.000, 155.529], ["M9", 85.000, 158.529],
    ["M9", 85.000, 186.529], ["M9", 85.000, 189.529], ["M9", 85.000, 192.529], ["M9", 85.000, 195.529],
    ["M9", 85.000, 198.529], ["M9", 85.000, 226.529], ["M9", 85.000, 229.529], ["M9", 85.000, 232.529],
    ["M9", 85.000, 235.529], ["M9", 85.000, 238.529], ["M9", 85.000, 266.529], ["M9", 85.000, 269.529],
    ["M9", 85.000, 272.529], ["M9", 85.000, 275.529], ["M9", 85.000, 278.529], ["M9", 85.000, 306.529],
    ["M9", 85.000, 309.529], ["M9", 85.000, 312.529], ["M9", 85.000, 315.529], ["M9", 85.000, 318.529],
    ["M9", 125.000, 26.529], ["M9", 125.000, 29.529], ["M9", 125.000, 32.529], ["M9", 125.000, 35.529],
    ["M9", 125.000, 38.529], ["M9", 125.000, 66.529], ["M9", 125.000, 69.529], ["M9", 125.000, 72.529],
    ["M9", 125.000, 75.529], ["M9", 125.000, 78.529], ["M9", 125.000, 106.529], ["M9", 125.000, 109.529],
    ["M9", 125.000, 112.529], ["M9", 125.000, 115.529], ["M9", 125.000, 118.529], ["M9", 125.000, 146.529],
    ["M9", 125.000, 149.529], ["M9", 125.000, 152.529], ["M9", 125.000, 155.529], ["M9", 125.000, 158.529],
    ["M9", 125.000, 186.529], ["M9", 125.000, 189.529], ["M9", 125.000, 192.529], ["M9", 125.000, 195.529],
    ["M9", 125.000, 198.529], ["M9", 125.000, 226.529], ["M9", 125.000, 229.529], ["M9", 125.000, 232.529],
    ["M9", 125.000, 235.529], ["M9", 125.000, 238.529], ["M9", 125.000, 266.529], ["M9", 125.000, 269.529],
    ["M9", 125.000, 272.529], ["M9", 125.000, 275.529], ["M9", 125.000, 278.529], ["M9", 125.000, 306.529],
    ["M9", 125.000, 309.529], ["M9", 125.000, 312.529], ["M9", 125.000, 315.529], ["M9", 125.000, 318.529],
    ["M9", 165.000, 26.529], ["M9", 165.000, 29.529], ["M9", 165.000, 32.529], ["M9", 165.000, 35.529],
    ["M9", 165.000, 38.529], ["M9", 165.000, 66.529], ["M9", 165.000, 69.529], ["M9", 165.000, 72.529],
    ["M9", 165.000, 75.529], ["M9", 165.000, 78.529], ["M9", 165.000, 106.529], ["M9", 165.000, 109.529],
    ["M9", 165.000, 112.529], ["M9", 165.000, 115.529], ["M9", 165.000, 118.529], ["M9", 165.000, 146.529],
    ["M9", 165.000, 149.529], ["M9", 165.000, 152.529], ["M9", 165.000, 155.529], ["M9", 165.000, 158.529],
    ["M9", 165.000, 186.529], ["M9", 165.000, 189.529], ["M9", 165.000, 192.529], ["M9", 165.000, 195.529],
    ["M9", 165.000, 198.529], ["M9", 165.000, 226.529], ["M9", 165.000, 229.529], ["M9", 165.000, 232.529],
    ["M9", 165.000, 235.529], ["M9", 165.000, 238.529], ["M9", 165.000, 266.529], ["M9", 165.000, 269.529],
    ["M9", 165.000, 272.529], ["M9", 165.000, 275.529], ["M9", 165.000, 278.529], ["M9", 165.000, 306.529],
    ["M9", 165.000, 309.529], ["M9", 165.000, 312.529], ["M9", 165.000, 315.529], ["M9", 165.000, 318.529],
    ["M9", 205.000, 26.529], ["M9", 205.000, 29.529], ["M9", 205.000, 32.529], ["M9", 205.000, 35.529],
    ["M9", 205.000, 38.529], ["M9", 205.000, 66.529], ["M9", 205.000, 69.529], ["M9", 205.000, 72.529],
    ["M9", 205.000, 75.529], ["M9", 205.000, 78.529], ["M9", 205.000, 106.529], ["M9", 205.000, 109.529],
    ["M9", 205.000, 112.529], ["M9", 205.000, 115.529], ["M9", 205.000, 118.529], ["M9", 205.000, 146.529],
    ["M9", 205.000, 149.529], ["M9", 205.000, 152.529], ["M9", 205.000, 155.529], ["M9", 205.000, 158.529],
    ["M9", 205.000, 186.529], ["M9", 205.000, 189.529], ["M9", 205.000, 192.529], ["M9", 205.000, 195.529],
    ["M9", 205.000, 198.529], ["M9", 205.000, 226.529], ["M9", 205.000, 229.529], ["M9", 205.000, 232.529],
    ["M9", 205.000, 235.529], ["M9", 205.000, 238.529], ["M9", 205.000, 266.529], ["M9", 205.000, 269.529],
    ["M9", 205.000, 272.529], ["M9", 205.000, 275.529], ["M9", 205.000, 278.529], ["M9", 205.000, 306.529],
    ["M9", 205.000, 309.529], ["M9", 205.000, 312.529], ["M9", 205.000, 315.529], ["M9", 205.000, 318.529],
    ["M9", 245.000, 26.529], ["M9", 245.000, 29.529], ["M9", 245.000, 32.529], ["M9", 245.000, 35.529],
    ["M9", 245.000, 38.529], ["M9", 245.000, 66.529], ["M9", 245.000, 69.529], ["M9", 245.000, 72.529],
    ["M9", 245.000, 75.529], ["M9", 245.000, 78.529], ["M9", 245.000, 106.529], ["M9", 245.000, 109.529],
    ["M9", 245.000, 112.529], ["M9", 245.000, 115.529], ["M9", 245.000, 118.529], ["M9", 245.000, 146.529],
    ["M9", 245.000, 149.529], ["M9", 245.000, 152.529], ["M9", 245.000, 155.529], ["M9", 245.000, 158.529],
    ["M9", 245.000, 186.529], ["M9", 245.000, 189.529], ["M9", 245.000, 192.529], ["M9", 245.000, 195.529],
    ["M9", 245.000, 198.529], ["M9", 245.000, 226.529], ["M9", 245.000, 229.529], ["M9", 245.000, 232.529],
    ["M9", 245.000, 235.529], ["M9", 245.000, 238.529], ["M9", 245.000, 266.529], ["M9", 245.000, 269.529],
    ["M9", 245.000, 272.529], ["M9", 245.000, 275.529], ["M9", 245.000, 278.529], ["M9", 245.000, 306.529],
    ["M9", 245.000, 309.529], ["M9", 245.000, 312.529], ["M9", 245.000, 315.529], ["M9", 245.000, 318.529],
    ["M9", 285.000, 26.529], ["M9", 285.000, 29.529], ["M9", 285.000, 32.529], ["M9", 285.000, 35.529],
    ["M9", 285.000, 38.529], ["M9", 285.000, 66.529], ["M9", 285.000, 69.529], ["M9", 285.000, 72.529],
    ["M9", 285.000, 75.529], ["M9", 285.000, 78.529], ["M9", 285.000, 106.529], ["M9", 285.000, 109.529],
    ["M9", 285.000, 112.529], ["M9", 285.000, 115.529], ["M9", 285.000, 118.529], ["M9", 285.000, 146.529],
    ["M9", 285.000, 149.529], ["M9", 285.000, 152.529], ["M9", 285.000, 155.529], ["M9", 285.000, 158.529],
    ["M9", 285.000, 186.529], ["M9", 285.000, 189.529], ["M9", 285.000, 192.529], ["M9", 285.000, 195.529],
    ["M9", 285.000, 198.529], ["M9", 285.000, 226.529], ["M9", 285.000, 229.529], ["M9", 285.000, 232.529],
    ["M9", 285.000, 235.529], ["M9", 285.000, 238.529], ["M9", 285.000, 266.529], ["M9", 285.000, 269.529],
    ["M9", 285.000, 272.529], ["M9", 285.000, 275.529], ["M9", 285.000, 278.529], ["M9", 285.000, 306.529],
    ["M9", 285.000, 309.529], ["M9", 285.000, 312.529], ["M9", 285.000, 315.529], ["M9", 285.000, 318.529],
    ["M9", 325.000, 26.529], ["M9", 325.000, 29.529], ["M9", 325.000, 32.529], ["M9", 325.000, 35.529],
    ["M9", 325.000, 38.529], ["M9", 325.000, 66.529], ["M9", 325.000, 69.529], ["M9", 325.000, 72.529],
    ["M9", 325.000, 75.529], ["M9", 325.000, 78.529], ["M9", 325.000, 106.529], ["M9", 325.000, 109.529],
    ["M9", 325.000, 112.529], ["M9", 325.000, 115.529], ["M9", 325.000, 118.529], ["M9", 325.000, 146.529],
    ["M9", 325.000, 149.529], ["M9", 325.000, 152.529], ["M9", 325.000, 155.529], ["M9", 325.000, 158.529],
    ["M9", 325.000, 186.529], ["M9", 325.000, 189.529], ["M9", 325.000, 192.529], ["M9", 325.000, 195.529],
    ["M9", 325.000, 198.529], ["M9", 325.000, 226.529], ["M9", 325.000, 229.529], ["M9", 325.000, 232.529],
    ["M9", 325.000, 235.529], ["M9", 325.000, 238.529], ["M9", 325.000, 266.529], ["M9", 325.000, 269.529],
    ["M9", 325.000, 272.529], ["M9", 325.000, 275.529], ["M9", 325.000, 278.529], ["M9", 325.000, 306.529],
    ["M9", 325.000, 309.529], ["M9", 325.000, 312.529], ["M9", 325.000, 315.529], ["M9", 325.000, 318.529],
    ["M9", 365.000, 26.529], ["M9", 365.000, 29.529], ["M9", 365.000, 32.529], ["M9", 365.000, 35.529],
    ["M9", 365.000, 38.529], ["M9", 365.000, 66.529], ["M9", 365.000, 69.529], ["M9", 365.000, 72.529],
    ["M9", 365.000, 75.529], ["M9", 365.000, 78.529], ["M9", 365.000, 106.529], ["M9", 365.000, 109.529],
    ["M9", 365.000, 112.529], ["M9", 365.000, 115.529], ["M9", 365.000, 118.529], ["M9", 365.000, 146.529],
    ["M9", 365.000, 149.529], ["M9", 365.000, 152.529], ["M9", 365.000, 155.529], ["M9", 365.000, 158.529],
    ["M9", 365.000, 186.529], ["M9", 365.000, 189.529], ["M9", 365.000, 192.529], ["M9", 365.000, 195.529],
    ["M9", 365.000, 198.529], ["M9", 365.000, 226.529], ["M9", 365.000, 229.529], ["M9", 365.000, 232.529],
    ["M9", 365.000, 235.529], ["M9", 365.000, 238.529], ["M9", 365.000, 266.529], ["M9", 365.000, 269.529],
    ["M9", 365.000, 272.529], ["M9", 365.000, 275.529], ["M9", 365.000, 278.529], ["M9", 365.000, 306.529],
    ["M9", 365.000, 309.529], ["M9", 365.000, 312.529], ["M9", 365.000, 315.529], ["M9", 365.000, 318.529],
    ["M9", 405.000, 26.529], ["M9", 405.000, 29.529], ["M9", 405.000, 32.529], ["M9", 405.000, 35.529],
    ["M9", 405.000, 38.529], ["M9", 405.000, 66.529], ["M9", 405.000, 69.529], ["M9", 405.000, 72.529],
    ["M9", 405.000, 75.529], ["M9", 405.000, 78.529], ["M9", 405.000, 106.529], ["M9", 405.000, 109.529],
    ["M9", 405.000, 112.529], ["M9", 405.000, 115.529], ["M9", 405.000, 118.529], ["M9", 405.000, 146.529],
    ["M9", 405.000, 149.529], ["M9", 405.000, 152.529], ["M9", 405.000, 155.529], ["M9", 405.000, 158.529],
    ["M9", 405.000, 186.529], ["M9", 405.000, 189.529], ["M9", 405.000, 192.529], ["M9", 405.000, 195.529],
    ["M9", 405.000, 198.529], ["M9", 405.000, 226.529], ["M9", 405.000, 229.529], ["M9", 405.000, 232.529],
    ["M9", 405.000, 235.529], ["M9", 405.000, 238.529], ["M9", 405.000, 266.529], ["M9", 405.000, 269.529],
    ["M9", 405.000, 272.529], ["M9", 405.000, 275.529], ["M9", 405.000, 278.529], ["M9", 405.000, 306.529],
    ["M9", 405.000, 309.529], ["M9", 405.000, 312.529], ["M9", 405.000, 315.529], ["M9", 405.000, 318.529],
    ["M9", 445.000, 26.529], ["M9", 445.000, 29.529], ["M9", 445.000, 32.529], ["M9", 445.000, 35.529],
    ["M9", 445.000, 38.529], ["M9", 445.000, 66.529], ["M9", 445.000, 69.529], ["M9", 445.000, 72.529],
    ["M9", 445.000, 75.529], ["M9", 445.000, 78.529], ["M9", 445.000, 106.529], ["M9", 445.000, 109.529],
    ["M9", 445.000, 112.529], ["M9", 445.000, 115.529], ["M9", 445.000, 118.529], ["M9", 445.000, 146.529],
    ["M9", 445.000, 149.529], ["M9", 445.000, 152.529], ["M9", 445.000, 155.529], ["M9", 445.000, 158.529],
    ["M9", 445.000, 186.529], ["M9", 445.000, 189.529], ["M9", 445.000, 192.529], ["M9", 445.000, 195.529],
    ["M9", 445.000, 198.529], ["M9", 445.000, 226.529], ["M9", 445.000, 229.529], ["M9", 445.000, 232.529],
    ["M9", 445.000, 235.529], ["M9", 445.000, 238.529], ["M9", 445.000, 266.529], ["M9", 445.000, 269.529],
    ["M9", 445.000, 272.529], ["M9", 445.000, 275.529], ["M9", 445.000, 278.529], ["M9", 445.000, 306.529],
    ["M9", 445.000, 309.529], ["M9", 445.000, 312.529], ["M9", 445.000, 315.529], ["M9", 445.000, 318.529],
    ["M9", 485.000, 26.529], ["M9", 485.000, 29.529], ["M9", 485.000, 32.529], ["M9", 485.000, 35.529],
    ["M9", 485.000, 38.529], ["M9", 485.000, 66.529], ["M9", 485.000, 69.529], ["M9", 485.000, 72.529],
    ["M9", 485.000, 75.529], ["M9", 485.000, 78.529], ["M9", 485.000, 106.529], ["M9", 485.000, 109.529],
    ["M9", 485.000, 112.529], ["M9", 485.000, 115.529], ["M9", 485.000, 118.529], ["M9", 485.000, 146.529],
    ["M9", 485.000, 149.529], ["M9", 485.000, 152.529], ["M9", 485.000, 155.529], ["M9", 485.000, 158.529],
    ["M9", 485.000, 186.529], ["M9", 485.000, 189.529], ["M9", 485.000, 192.529], ["M9", 485.000, 195.529],
    ["M9", 485.000, 198.529], ["M9", 485.000, 226.529], ["M9", 485.000, 229.529], ["M9", 485.000, 232.529],
    ["M9", 485.000, 235.529], ["M9", 485.000, 238.529], ["M9", 485.000, 266.529], ["M9", 485.000, 269.529],
    ["M9", 485.000, 272.529], ["M9", 485.000, 275.529], ["M9", 485.000, 278.529], ["M9", 485.000, 306.529],
    ["M9", 485.000, 309.529], ["M9", 485.000, 312.529], ["M9", 485.000, 315.529], ["M9", 485.000, 318.529],
    ["M9", 525.000, 26.529], ["M9", 525.000, 29.529], ["M9", 525.000, 32.529], ["M9", 525.000, 35.529],
    ["M9", 525.000, 38.529], ["M9", 525.000, 66.529], ["M9", 525.000, 69.529], ["M9", 525.000, 72.529],
    ["M9", 525.000, 75.529], ["M9", 525.000, 78.529], ["M9", 525.000, 106.529], ["M9", 525.000, 109.529],
    ["M9", 525.000, 112.529], ["M9", 525.000, 115.529], ["M9", 525.000, 118.529], ["M9", 525.000, 146.529],
    ["M9", 525.000, 149.529], ["M9", 525.000, 152.529], ["M9", 525.000, 155.529], ["M9", 525.000, 158.529],
    ["M9", 525.000, 186.529], ["M9", 525.000, 189.529], ["M9", 525.000, 192.529], ["M9", 525.000, 195.529],
    ["M9", 525.000, 198.529], ["M9", 525.000, 226.529], ["M9", 525.000, 229.529], ["M9", 525.000, 232.529],
    ["M9", 525.000, 235.529], ["M9", 525.000, 238.529], ["M9", 525.000, 266.529], ["M9", 525.000, 269.529],
    ["M9", 525.000, 272.529], ["M9", 525.000, 275.529], ["M9", 525.000, 278.529], ["M9", 525.000, 306.529],
    ["M9", 525.000, 309.529], ["M9", 525.000, 312.529], ["M9", 525.000, 315.529], ["M9", 525.000, 318.529],
    ["M9", 565.000, 26.529], ["M9", 565.000, 29.529], ["M9", 565.000, 32.529], ["M9", 565.000, 35.529],
    ["M9", 565.000, 38.529], ["M9", 565.000, 66.529], ["M9", 565.000, 69.529], ["M9", 565.000, 72.529],
    ["M9", 565.000, 75.529], ["M9", 565.000, 78.529], ["M9", 565.000, 106.529], ["M9", 565.000, 109.529],
    ["M9", 565.000, 112.529], ["M9", 565.000, 115.529], ["M9", 565.000, 118.529], ["M9", 565.000, 146.529],
    ["M9", 565.000, 149.529], ["M9", 565.000, 152.529], ["M9", 565.000, 155.529], ["M9", 565.000, 158.529],
    ["M9", 565.000, 186.529], ["M9", 565.000, 189.529], ["M9", 565.000, 192.529], ["M9", 565.000, 195.529],
    ["M9", 565.000, 198.529], ["M9", 565.000, 226.529], ["M9", 565.000, 229.529], ["M9", 565.000, 232.529],
    ["M9", 565.000, 235.529], ["M9", 565.000, 238.529], ["M9", 565.000, 266.529], ["M9", 565.000, 269.529],
    ["M9", 565.000, 272.529], ["M9", 565.000, 275.529], ["M9", 565.000, 278.529], ["M9", 565.000, 306.529],
    ["M9", 565.000, 309.529], ["M9", 565.000, 312.529], ["M9", 565.000, 315.529], ["M9", 565.000, 318.529],
    ["M9", 605.000, 26.529], ["M9", 605.000, 29.529], ["M9", 605.000, 32.529], ["M9", 605.000, 35.529],
    ["M9", 605.000, 38.529], ["M9", 605.000, 66.529], ["M9", 605.000, 69.529], ["M9", 605.000, 72.529],
    ["M9", 605.000, 75.529], ["M9", 605.000, 78.529], ["M9", 605.000, 106.529], ["M9", 605.000, 109.529],
    ["M9", 605.000, 112.529], ["M9", 605.000, 115.529], ["M9", 605.000, 118.529], ["M9", 605.000, 146.529],
    ["M9", 605.000, 149.529], ["M9", 605.000, 152.529], ["M9", 605.000, 155.529], ["M9", 605.000, 158.529],
    ["M9", 605.000, 186.529], ["M9", 605.000, 189.529], ["M9", 605.000, 192.529], ["M9", 605.000, 195.529],
    ["M9", 605.000, 198.529], ["M9", 605.000, 226.529], ["M9", 605.000, 229.529], ["M9", 605.000, 232.529],
    ["M9", 605.000, 235.529], ["M9", 605.000, 238.529], ["M9", 605.000, 266.529], ["M9", 605.000, 269.529],
    ["M9", 605.000, 272.529], ["M9", 605.000, 275.529], ["M9", 605.000, 278.529], ["M9", 605.000, 306.529],
    ["M9", 605.000, 309.529], ["M9", 605.000, 312.529], ["M9", 605.000, 315.529], ["M9", 605.000, 318.529],
    ["M9", 645.000, 26.529], ["M9", 645.000, 29.529], ["M9", 645.000, 32.529], ["M9", 645.000, 35.529],
    ["M9", 645.000, 38.529], ["M9", 645.000, 66.529], ["M9", 645.000, 69.529], ["M9", 645.000, 72.529],
    ["M9", 645.000, 75.529], ["M9", 645.000, 78.529], ["M9", 645.000, 106.529], ["M9", 645.000, 109.529],
    ["M9", 645.000, 112.529], ["M9", 645.000, 115.529], ["M9", 645.000, 118.529], ["M9", 645.000, 146.529],
    ["M9", 645.000, 149.529], ["M9", 645.000, 152.529], ["M9", 645.000, 155.529], ["M9", 645.000, 158.529],
    ["M9", 645.000, 186.529], ["M9", 645.000, 189.529], ["M9", 645.000, 192.529], ["M9", 645.000, 195.529],
    ["M9", 645.000, 198.529], ["M9", 645.000, 226.529], ["M9", 645.000, 229.529], ["M9", 645.000, 232.529],
    ["M9", 645.000, 235.529], ["M9", 645.000, 238.529], ["M9", 645.000, 266.529], ["M9", 645.000, 269.529],
    ["M9", 645.000, 272.529], ["M9", 645.000, 275.529], ["M9", 645.000, 278.529], ["M9", 645.000, 306.529],
    ["M9", 645.000, 309.529], ["M9", 645.000, 312.529], ["M9", 645.000, 315.529], ["M9", 645.000, 318.529]
]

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

# Reset synchronizers in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage reset synchronizer in its own domain"

# In shift the synchronizers are bypassed and the resets are timed inputs
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the reset ports drive the reset trees directly and are timed as inputs of their clocks"
