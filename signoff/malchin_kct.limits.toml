# Malchin-KCT, the specification's limits for the one flat level

kind = "block"
kit = "asap7"

# a ceiling at twice the planned 50,000 instances
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 5 mW a macro accessed in a cycle and 0.3 mW idle, at most two macros accessed a
# cycle, each of the eight banks in two cycles of eight: 2/8 x 5 + 6/8 x 0.3
[power]
macro_mw = { fakeram_256x64 = 1.475 }

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# clock ports
[[timing.port]]
name = ["clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_L"

# scan shift, every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# observation input, west
[[timing.port]]
name = "obs_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# symbol strobes and core reset, west and south
[[timing.port]]
name = ["strb_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"

# estimate output, east
[[timing.port]]
name = "est_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# link reports, east, far side of the modem
[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 0.560]
load_ff = 20.0

# register port and its reset, south, on reg_clk
[[timing.port]]
name = ["axi_*", "reg_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# sustained rate, one tap per cycle
[[goal]]
figure = "cycles_per_tap"
value = "bench_pass_cycles / bench_pass_taps"
max = 1.0

# observation to estimate without stalls
[[goal]]
figure = "bench_latency_cycles"
max = 24

# outline fixed at RTL freeze: die 168.666 x 135.733 um (aspect 1.24), core 164.592 x 131.490 um,
# from a starting utilization of 56%
[[goal]]
figure = "die_area_um2"
max = 22894
