# Lane-group partition, release 1.2 of the 1.1 GHz grade: spare clusters on
# release 1.1's final layout, function, pins and abstract unchanged
include = "signoff/tle_lane_group_1100.limits.toml"
design = "designs/tle_lane_group_1100.json"

[vars]
constraints = "constraints/grade1100"

[files]
synth = "build/grade1100/synth/tle_lane_group/synth.v"
def = "build/grade1100/eco1/tle_lane_group/final.def"
gds = "build/grade1100/eco1/tle_lane_group/final.gds"

# Against the released final layout. Fill is taken out under the spare
# cells and the gaps around them filled again, which the comparison of
# placements passes by, so fill is not listed.
[frozen]
start = "build/grade1100/eco1/tle_lane_group/start.def"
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
# notes from the grade's top timing (make partition-budgets)
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 0.54]
load_ff = 5

# Chain inputs: the constraints let them come up to 60 ps before the mean
# arrival, and the functional mode times their hold alone
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.045, 0.5]
driver = "BUFx4_ASAP7_75t_R"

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
name = "scan_in*"
modes = ["shift"]
input_ns = [0.045, 4.5]
driver = "BUFx4_ASAP7_75t_R"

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
