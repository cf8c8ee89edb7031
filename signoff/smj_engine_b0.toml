include = "signoff/smj_engine.limits.toml"
design = "designs/smj_engine.json"
# cfg_clk is clk divided by two in the chip's clock generator, with its rising edges on those of clk
related_clocks = [["cfg_clk", "core_clk"]]

# B0 is the ECO on the routed A0 top, and the RTL is frozen, so the synthesized netlist stays A0's.
[files]
synth = "build/engine/1_synth.v"
def = "build/engine_b0/7_final.def"
gds = "build/engine_b0/7_final.gds"

# The locked limits hold A0's hold uncertainty and transition limit, so B0's stand in its constraints.
[[mode]]
name = "func"
sdc = ["constraints/smj_engine_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smj_engine_shift_b0.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The top is built on the B0 lane, and its verdict is that of the B0 lane's own sign-off, which runs before the top's.
[[macro]]
name = "smj_lane"
lef = "build/engine_b0/lane_views/smj_lane.lef"
gds = "build/lane_b0/7_final.gds"
lib = { slow = "build/engine_b0/lane_views/smj_lane_SS.lib", typical = "build/engine_b0/lane_views/smj_lane_TT.lib", fast = "build/engine_b0/lane_views/smj_lane_FF.lib" }
report = "build/signoff/smj_lane_b0/report.json"

# clocks and resets have drivers and loads but no budget
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In func mode the scan ports carry nothing and test_mode and scan_en are held by case analysis, so they take 50 ps outside.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.050]
output_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.050]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous board signals, synchronized on both edges by two registers of their own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift mode, where the tester holds both resets high"

[[allow]]
what = "constant_output"
names = ["res0_tuser[3]", "res1_tuser[3]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "res0 carries lanes 0 to 3 and res1 lanes 4 to 7, so the top bit of the lane number is fixed on each port, and the slave answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored, as the interface specification states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL holds the scan ports only as stand-ins"

[[coverage.exclude]]
module = "lane_counters"
text = ["end else if (write_high) begin"]
reason = "the shadows' clock gate opens only in reset, on a snapshot or on a shadow write, so an edge with none of these comes only from scan_en, which is held low in functional mode"

# ECO against the routed A0 top
# The lanes' places and the supply wires are held by an own check, because keeping the placement here would also forbid the moves that the ECO may make.
[frozen]
start = "build/engine/7_final.def"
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
