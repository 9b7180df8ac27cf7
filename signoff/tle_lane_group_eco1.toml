# Lane-group partition, release 1.2 of the 1.0 GHz grade: spare clusters on
# release 1.0's final layout, function, pins and abstract unchanged
include = "signoff/tle_lane_group.limits.toml"
design = "designs/tle_lane_group.json"

# Constraints of the ECO: the chain inputs' proven setup exception and the
# budgets derived from release 1.0's top, which -D constraints=FOLDER can replace
[vars]
constraints = "constraints/grade1000"

[files]
synth = "build/synth/tle_lane_group/synth.v"
def = "build/eco1/tle_lane_group/final.def"
gds = "build/eco1/tle_lane_group/final.gds"

# Against the released final layout. Fill is taken out under the spare
# cells and the gaps around them filled again, which the comparison of
# placements passes by, so fill is not listed.
[frozen]
start = "build/eco1/tle_lane_group/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "spare clusters, whose flops are on no chain and whose inputs are tied, are added in free sites with every start cell in place"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[mode]]
name = "func"
sdc = ["$constraints/tle_lane_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$constraints/tle_lane_group.shift.sdc"]

# Port budgets against the mean clock arrival, derived in the implementation
# notes from the top's timing
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [-0.042, 0.52]
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [-0.028, 0.51]
load_ff = 5

# Chain outputs: the top's routes to its ports need up to 680 ps (chain 0),
# 711 ps (chains 1 to 7) and 700 ps (chains 8 to 11) ahead of the next edge
# on release 1.0's top; chains 8 to 11 get 715 ps, since the ECO's top, with
# via resistance in its extraction, needs 710.8 ps for one of them
[[timing.port]]
name = ["scan_out[0]"]
modes = ["func"]
output_ns = [-0.037, 0.695]
load_ff = 10

[[timing.port]]
name = ["scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
output_ns = [-0.037, 0.723]
load_ff = 10

[[timing.port]]
name = ["scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]"]
modes = ["func"]
output_ns = [-0.037, 0.715]
load_ff = 10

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement; the RTL ties the scan outputs low"

[[allow]]
what = "unread_input"
names = ["fill_layout[3]"]
reason = "at LAYOUTS = 8 the top rejects a layout of 8 or more as a bad descriptor and never fetches it, so bit 3 of a layout that reaches the partition is always 0 and synthesis reads it nowhere"

# Clock and reset crossings, as the specification's configuration ring and
# resets describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the ring handshake are levels, each through a two-flop tle_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserts asynchronously and is released through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "asserts asynchronously and is released through u_ring_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_hold", "u_ring_node.data_hold", "u_ring_node.write_hold"]
reason = "held by the ring side while the request crosses; the clk side reads them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "held by the clk side while the acknowledge is high; the ring side takes it once the synchronized acknowledge arrives"

# Power and IR over the full-load window of the top's workload run
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
