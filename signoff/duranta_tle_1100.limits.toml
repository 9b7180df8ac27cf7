# Duranta-TLE top level, 1.1 GHz grade: limits from the specification
# Same outline, pins, port budgets and function as the 1.0 GHz grade; the
# period, the SRAM figures and the IR share move with the clock
kind = "block"
kit = "asap7"
cells = 32000

# The grade's IR split: 1.8% here and 0.6% in each partition
[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"

# The 1.0 GHz figure of 6 mW enabled, scaled with the clock
[power]
macro_mw.fakeram7_64x256 = 6.6

# Clocks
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

# Ports by interface, functional mode: the outside budgets of the 1.0 GHz
# grade in ns, so that the parent keeps its share and the block absorbs the
# shorter period
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 0.35]
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and replay latency from the top-level testbench
[[goal]]
figure = "bench_edge_busy_pct"
min = 100

# The grade keeps the released latency of 8 cycles (10 at most)
[[goal]]
figure = "bench_max_replay_latency_cycles"
max = 8

# Outline of the 1.0 GHz grade: the L's bounding box, 312.336 x 520.560 um
[[goal]]
figure = "die_area_um2"
max = 162590
