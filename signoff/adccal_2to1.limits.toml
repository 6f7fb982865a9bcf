# ADCCAL 2:1 derivative limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["in_valid", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["out_valid", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 4.0

# Release 1.4's function: the down-converter is aligned to its latency
[[goal]]
figure = "bench_latency_cycles"
min = 14
max = 14

# Hold margin kept for flat timing at the top
[[goal]]
figure = "hold_slack_ns"
min = 0.005

# The strip's die area bounds the 2:1 die, 197.64 x 98.82 um (19,531 um2)
[[goal]]
figure = "die_area_um2"
max = 19602

# Release 1.4's power goal: release 1.2's 39.8 mW at the workload, less 17%
[[goal]]
figure = "power_mw"
max = 33.0
