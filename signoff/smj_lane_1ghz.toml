include = "signoff/smj_lane_1ghz.limits.toml"
design = "designs/smj_lane_1ghz.json"

[files]
synth = "build/lane_1ghz/1_synth.v"
def = "build/lane_1ghz/7_final.def"
gds = "build/lane_1ghz/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/smj_lane_1ghz.sdc"]

[[mode]]
name = "shift"
# The grade is closed on B0's rules, whose shift constraints it shares.
sdc = ["constraints/smj_lane_shift_b0.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# port budgets derived in the constraints document, section 1.0 GHz grade
[[timing.port]]
name = "outer_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [-0.030, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "inner_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [-0.030, 0.390]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.230]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.010, 0.410]
output_ns = [-0.040, 0.550]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.060, 0.650]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.030, 0.720]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.040, 0.620]
output_ns = [-0.010, 0.660]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.040, 0.620]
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
