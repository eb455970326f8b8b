# asu_top: the atomic-splitting unit with its four partitions
kind = "block"
kit = "asap7"
cells = 32000                      # ceiling: twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 2.5                  # the top's share of the 3% static drop; each partition holds 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_128x64 = 2.0 }

[timing]
max_delay_ns = 1.111               # crossings between clk and hclk, and the asynchronous resets: one clk period

# core clock at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# AHB-Lite fabric clock, asynchronous to clk
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 3.333
uncertainty_ns = [0.008, 0.030]

# scan shift, both clocks
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# crossbar request and return links
[[timing.port]]
name = ["xbar_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# L2 slice ports
[[timing.port]]
name = ["l2s*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# AHB-Lite, half of the hclk period
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# test ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
optional = true
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clock and reset pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: one vector atomic every 8/L cycles at L = 4
[[goal]]
figure = "bench_cycles_per_atomic"
max = 2.0

# last slice ready to the next same-address acquisition
[[goal]]
figure = "bench_commit_loop_cycles"
max = 10.0

# top outline at RTL freeze: four partitions in a row with channels of at most 12 um, about 4:1
[[goal]]
figure = "die_area_um2"
max = 196000.0
