include = "signoff/smj_lane.limits.toml"
design = "designs/smj_lane.json"

# B0 is the ECO on the routed A0 lane, and the RTL is frozen, so the synthesized netlist stays A0's.
[files]
synth = "build/lane/1_synth.v"
def = "build/lane_b0/7_final.def"
gds = "build/lane_b0/7_final.gds"

# The locked limits hold A0's hold uncertainty and transition limit, so B0's stand in its constraints.
[[mode]]
name = "func"
sdc = ["constraints/smj_lane_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smj_lane_shift_b0.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# port budgets derived in the constraints document, section Lane port budgets
[[timing.port]]
name = "outer_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "inner_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.700]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL holds the scan ports only as stand-ins"

[[coverage.exclude]]
module = "lane_counters"
text = ["end else if (write_high) begin"]
reason = "the shadows' clock gate opens only in reset, on a snapshot or on a shadow write, so an edge with none of these comes only from scan_en, which is held low in functional mode"

# ECO against the routed A0 lane
# SRAM places and the supply wires are held by an own check, because keeping the placement here would also forbid the moves that the ECO may make.
[frozen]
start = "build/lane/7_final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# B0 targets
# The A0 cell count is the B0 count less the cells that the ECO added, plus those that it removed.
[[goal]]
figure = "changed_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "setup_slack_ns"
min = 0
