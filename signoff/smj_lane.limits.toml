kind = "block"
kit = "asap7"
cells = 44000

[limits]
# the top takes 2% of the 3% drop budget
ir_drop_pct = 1.0

[timing]
max_slew_ns = 0.150

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.005, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.033]

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"
