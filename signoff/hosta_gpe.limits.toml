# Hosta-GPE sign-off limits, from the block implementation specification, for release 3.4, a metal-only change of
# the classifier on release 3.3's base layers: clk_core at 800 ps in the die of release 3.0, every other target as at
# 1.1 GHz, and the standard cells' power on the workload as bounded for release 3.1
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The specification's full-activity estimates (3 mW and 2 mW at 1.1 GHz), scaled with the clock to 1.25 GHz
[power.macro_mw]
fakeram_256x128 = 3.41
fakeregfile_128x64 = 2.28

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_disp"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_disp"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "s_axis_disp_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axis_res_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_backproject_cycles"
max = 1024

[[goal]]
figure = "iteration_lane_cycles"
value = "bench_iteration_cycles * bench_lanes"
max = 1024

# Outline of the compact derivative: a 2:1 die of at most 32,000 um2 (about 253 x 126.5 um), against
# 37,923 um2 for releases 1.0 to 2.0
[[goal]]
figure = "die_area_um2"
max = 32000

# Power of the standard cells on the workload (the whole block less the SRAM estimate): at most 22 mW, against
# 31.28 mW in release 3.0. In release 3.0 the flops drew 21.3 mW, of which 18.4 mW in 14,076 flops whose outputs
# change on fewer than 2% of the workload's cycles, while only the configuration and the FIFO are clock-gated.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 22.0
