kind = "block"
kit = "asap7"
cells = 26000

[limits]
# the lane's share of the 3% static drop budget
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.110

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.033]

[power]
corner = "SS"
# 3 mW at 900 MHz, scaled with the clock
macro_mw.fakeram_256x64 = 3.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline of 139.32 by 69.66 um, the same as the 900 MHz lane
[[goal]]
figure = "die_area_um2"
max = 9706
