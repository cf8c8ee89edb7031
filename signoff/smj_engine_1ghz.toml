include = "signoff/smj_engine_1ghz.limits.toml"
design = "designs/smj_engine_1ghz.json"
# cfg_clk is clk divided by two in the chip's clock generator, with its rising edges on those of clk
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/engine_1ghz/1_synth.v"
# The top is the routed layout after its closing stage.
def = "build/engine_1ghz_closing/7_final.def"
gds = "build/engine_1ghz_closing/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smj_engine_1ghz.sdc"]

[[mode]]
name = "shift"
# The grade is closed on B0's rules, whose shift constraints it shares.
sdc = ["constraints/smj_engine_shift_b0.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# The grade's top is built on the grade's lane, and its verdict is that of that lane's own sign-off, which runs before the top's.
[[macro]]
name = "smj_lane"
lef = "build/engine_1ghz/lane_views/smj_lane.lef"
gds = "build/lane_1ghz/7_final.gds"
lib = { slow = "build/engine_1ghz/lane_views/smj_lane_SS.lib", typical = "build/engine_1ghz/lane_views/smj_lane_TT.lib", fast = "build/engine_1ghz/lane_views/smj_lane_FF.lib" }
report = "build/signoff/smj_lane_1ghz/report.json"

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
