# asu_slice: one L2-slice partition of the atomic-splitting unit, hardened and placed four times
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the 22,000-cell estimate

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 3% static drop; the top holds the other 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 4.0, fakeregfile_64x64 = 1.0 }

# core clock at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# every macro of the partition is present at its full size
[[goal]]
figure = "macro_area_um2"
min = 3346.0

# partition outline at RTL freeze: 54% starting utilization with its three macros
[[goal]]
figure = "die_area_um2"
max = 14100.0
