# Duranta-TLE lane-group partition, 1.1 GHz grade: limits from the specification
# Same outline, pins and function as the 1.0 GHz grade; the period, the SRAM
# figures and the IR share move with the clock
kind = "block"
kit = "asap7"
cells = 48000

# The grade's IR split: 0.6% here and 1.8% at the top, 2.4% at full load
# (3% at 1.25 times)
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The 1.0 GHz figure of 2.5 mW enabled, scaled with the clock
[power]
macro_mw.fakeram7_128x64 = 2.75

# Outline of the 1.0 GHz grade, 119.232 x 116.640 um
[[goal]]
figure = "die_area_um2"
max = 13908
