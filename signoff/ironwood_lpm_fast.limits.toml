# ironwood_lpm_fast sign-off limits: the frozen design as a 1.2 GHz speed grade

kind = "block"
kit = "asap7"

# Planned size: twice the 24,300 instances of the first full-size synthesis (four entries a row)
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop at the slow corner, with each macro's own power scaled from 1.8 mW at 941 ps
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 2.03
macro_mw.fakeram7_64x256 = 2.03
macro_mw.fakeram_256x64 = 2.03

# Core clock: 1.2 GHz, one lookup a cycle, enough for 32 ports of 25G at minimum-size frames
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets stay as at 941 ps, since the neighbours' launch and capture paths and the wires
# between the blocks take the same time at any clock
# Request stream, west edge
[[timing.port]]
name = "req_ready"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Result stream, east edge
[[timing.port]]
name = "res_credit"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.423]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Every other port and mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One lookup per cycle, at most 10 cycles from acceptance to result
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

# The base's outline, fixed at its RTL freeze
[[goal]]
figure = "die_area_um2"
min = 50300
max = 50400
