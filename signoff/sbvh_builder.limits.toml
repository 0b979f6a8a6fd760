# sbvh_builder sign-off limits, from the hand-off sheet's targets

kind = "block"
kit = "asap7"

# planned size, as the size check reads it: the hand-off sheet's estimate of 85,000 cells,
# corrected after the first synthesis at LANES = 1, the least of its range (specification, Size)
cells = 177000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x256 = 2.0

[timing]
max_delay_ns = 0.9

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# every port in scan shift, tester budget of 30% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# AXI4 master to the L2 crossbar, across the die behind its arbiter and repeaters
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.585]
output_ns = [0.0, 0.585]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# command port from the adjacent build scheduler
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# result port to the adjacent build scheduler
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.405]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# clock, reset and scan ports in functional mode, whose timing the entries above do not set
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# binning throughput, one reference-axis per cycle
[[goal]]
figure = "bench_bin_rate_pct"
min = 95

# partition throughput, one child reference per cycle
[[goal]]
figure = "bench_part_rate_pct"
min = 95

# split decision within 16 cycles of the last bin update
[[goal]]
figure = "bench_max_decision_latency_cycles"
max = 16

# frozen outline at RTL freeze: die 316.764 x 211.14 um, 3:2 at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 66882

# power at the workload from release 1.1 on, 20% below release 1.0's 111.8 mW (specification, Power)
[[goal]]
figure = "power_mw"
max = 90
