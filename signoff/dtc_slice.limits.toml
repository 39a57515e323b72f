# dtc_slice: the hardened slice partition, eight instances at the top
kind = "block"
kit = "asap7"

# Planned size 23,000 instances; the ceiling is twice that, since synthesis settings alone move the count by half
cells = 46000

# Core clock at the SS corner (0.63 V, 100 C); setup uncertainty 40 ps, hold 8 ps at SS and FF
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

# Scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Static IR drop is 2% per rail in all; the slice's share is 0.5%, because its pins are fed from the top's mesh
[limits]
ir_drop_pct = 0.5

# Each 128x64 macro counts at 1.2 mW
[power]
macro_mw.fakeram7_128x64 = 1.2

# Slices route on M1 to M6 and keep M7 free for the top
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze: 149.958 x 146.070 um, from 56% utilization of the core
[[goal]]
figure = "die_area_um2"
max = 21905
