# Duranta-TLE top level, 1.1 GHz grade, ECO 2 (release 1.3): release 1.2's
# configuration with the metal-only change's netlist, layout and frozen start.
# Written by flow/eco2_config.py from the ECO 1 configuration.
include = "signoff/duranta_tle_1100.limits.toml"
design = "designs/duranta_tle_1100_eco2.json"

[files]
synth = "build/grade1100/eco2/synth/duranta_tle/synth.v"
def = "build/grade1100/eco2/duranta_tle/final.def"
gds = "build/grade1100/eco2/duranta_tle/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "tle_lane_group"
report = "build/grade1100/eco1/signoff-part/report.json"
lef = "build/grade1100/eco1/tle_lane_group/views/tle_lane_group.lef"
gds = "build/grade1100/eco1/tle_lane_group/views/tle_lane_group.gds"
lib = { slow = "build/grade1100/eco1/tle_lane_group/views/tle_lane_group_SS.lib", typical = "build/grade1100/eco1/tle_lane_group/views/tle_lane_group_TT.lib", fast = "build/grade1100/eco1/tle_lane_group/views/tle_lane_group_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/grade1100/duranta_tle.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade1100/duranta_tle.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after global placement; the RTL ties the scan outputs low"

# Outputs that the interface fixes and inputs that it does not use
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]",
         "m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]",
         "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize[0]", "m_axi_arsize[1]",
         "m_axi_arsize[2]", "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_arid[0]", "m_axi_arid[1]",
         "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlock"]
reason = "every burst is one block: ARADDR[8:0] is always 0, ARLEN 7, ARSIZE 6, ARBURST INCR, ARID 0 and ARLOCK 0"

[[allow]]
what = "unread_input"
names = ["m_axi_rid[0]", "m_axi_rid[1]", "m_axi_rid[2]", "m_axi_rid[3]", "m_axi_rlast"]
reason = "a single ID and counted bursts leave RID and RLAST unused"

# Clock and reset crossings, as the specification's configuration ring and
# resets describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "ring_hold"]
reason = "request, acknowledge and the ring node's hold of each group are levels, each through a two-flop tle_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
reason = "asserts asynchronously and is released through u_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage1", "u_ring_reset_sync.stage2"]
reason = "asserts asynchronously and is released through u_ring_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_ring_reset_sync.stage2"]
reason = "the ring reset, released in ring_clk, enters clk through the two-flop u_ring_reset_clk_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_group*.rst_n", "u_group*.ring_rst_n"]
reason = "each partition releases both resets through its own reset synchronizers, which its own run checks"

# The partitions' chain inputs on clk, from the top's scan ports straight to
# the chain heads. The functional mode holds scan_en at 0 and sets their
# setup false (make scan-setup-proof shows that no register and no output
# then depends on them), which makes them asynchronous inputs here; their
# hold stays timed, and the shift mode times them at its own clock.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_group*.scan_in"]
modes = ["func"]
reason = "scan data into the partitions' chain heads: with scan_en held at 0 no chain head captures it (scan setup proof), hold is timed in both modes, and the shift mode times setup at 100 MHz"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.address_hold", "u_ring_node.data_hold", "u_ring_node.write_hold"]
reason = "held by the ring side while the request crosses; the clk side reads them only in the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold"]
reason = "held by the clk side while the acknowledge is high; the ring side takes it once the synchronized acknowledge arrives"


# ECO 2 on release 1.2's top: connections in V1 to M5 and the M1 pads of V1 vias,
# so every other layer, the cells, their places and the fill stay as the start
# has them. Sign-off counts a V1 via on M1 too, for its pad on the cell's pin.
[frozen]
start = "build/grade1100/eco2/duranta_tle/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "a change of the metal layers V1 to M5 and the M1 pads of V1 vias: spare cells of release 1.2 connected, no cell added, removed, resized or moved"

# Bump feeds, generated by flow/bumps.tcl from the floorplan: every bump's pad
# (16.0 um square) on the M9 straps of its net under it, a point every 2.0 um
[power]
sources.VDD = [
    ["M9", 38.918, 327.280],
    ["M9", 38.918, 329.280],
    ["M9", 38.918, 331.280],
    ["M9", 38.918, 333.280],
    ["M9", 38.918, 335.280],
    ["M9", 38.918, 337.280],
    ["M9", 38.918, 339.280],
    ["M9", 38.918, 341.280],
    ["M9", 38.918, 343.280],
    ["M9", 32.668, 327.280],
    ["M9", 32.668, 329.280],
    ["M9", 32.668, 331.280],
    ["M9", 32.668, 333.280],
    ["M9", 32.668, 335.280],
    ["M9", 32.668, 337.280],
    ["M9", 32.668, 339.280],
    ["M9", 32.668, 341.280],
    ["M9", 32.668, 343.280],
    ["M9", 26.418, 327.280],
    ["M9", 26.418, 329.280],
    ["M9", 26.418, 331.280],
    ["M9", 26.418, 333.280],
    ["M9", 26.418, 335.280],
    ["M9", 26.418, 337.280],
    ["M9", 26.418, 339.280],
    ["M9", 26.418, 341.280],
    ["M9", 26.418, 343.280],
    ["M9", 38.918, 427.280],
    ["M9", 38.918, 429.280],
    ["M9", 38.918, 431.280],
    ["M9", 38.918, 433.280],
    ["M9", 38.918, 435.280],
    ["M9", 38.918, 437.280],
    ["M9", 38.918, 439.280],
    ["M9", 38.918, 441.280],
    ["M9", 38.918, 443.280],
    ["M9", 32.668, 427.280],
    ["M9", 32.668, 429.280],
    ["M9", 32.668, 431.280],
    ["M9", 32.668, 433.280],
    ["M9", 32.668, 435.280],
    ["M9", 32.668, 437.280],
    ["M9", 32.668, 439.280],
    ["M9", 32.668, 441.280],
    ["M9", 32.668, 443.280],
    ["M9", 26.418, 427.280],
    ["M9", 26.418, 429.280],
    ["M9", 26.418, 431.280],
    ["M9", 26.418, 433.280],
    ["M9", 26.418, 435.280],
    ["M9", 26.418, 437.280],
    ["M9", 26.418, 439.280],
    ["M9", 26.418, 441.280],
    ["M9", 26.418, 443.280],
    ["M9", 88.918, 277.280],
    ["M9", 88.918, 279.280],
    ["M9", 88.918, 281.280],
    ["M9", 88.918, 283.280],
    ["M9", 88.918, 285.280],
    ["M9", 88.918, 287.280],
    ["M9", 88.918, 289.280],
    ["M9", 88.918, 291.280],
    ["M9", 88.918, 293.280],
    ["M9", 82.668, 277.280],
    ["M9", 82.668, 279.280],
    ["M9", 82.668, 281.280],
    ["M9", 82.668, 283.280],
    ["M9", 82.668, 285.280],
    ["M9", 82.668, 287.280],
    ["M9", 82.668, 289.280],
    ["M9", 82.668, 291.280],
    ["M9", 82.668, 293.280],
    ["M9", 76.418, 277.280],
    ["M9", 76.418, 279.280],
    ["M9", 76.418, 281.280],
    ["M9", 76.418, 283.280],
    ["M9", 76.418, 285.280],
    ["M9", 76.418, 287.280],
    ["M9", 76.418, 289.280],
    ["M9", 76.418, 291.280],
    ["M9", 76.418, 293.280],
    ["M9", 88.918, 377.280],
    ["M9", 88.918, 379.280],
    ["M9", 88.918, 381.280],
    ["M9", 88.918, 383.280],
    ["M9", 88.918, 385.280],
    ["M9", 88.918, 387.280],
    ["M9", 88.918, 389.280],
    ["M9", 88.918, 391.280],
    ["M9", 88.918, 393.280],
    ["M9", 82.668, 377.280],
    ["M9", 82.668, 379.280],
    ["M9", 82.668, 381.280],
    ["M9", 82.668, 383.280],
    ["M9", 82.668, 385.280],
    ["M9", 82.668, 387.280],
    ["M9", 82.668, 389.280],
    ["M9", 82.668, 391.280],
    ["M9", 82.668, 393.280],
    ["M9", 76.418, 377.280],
    ["M9", 76.418, 379.280],
    ["M9", 76.418, 381.280],
    ["M9", 76.418, 383.280],
    ["M9", 76.418, 385.280],
    ["M9", 76.418, 387.280],
    ["M9", 76.418, 389.280],
    ["M9", 76.418, 391.280],
    ["M9", 76.418, 393.280],
    ["M9", 88.918, 477.280],
    ["M9", 88.918, 479.280],
    ["M9", 88.918, 481.280],
    ["M9", 88.918, 483.280],
    ["M9", 88.918, 485.280],
    ["M9", 88.918, 487.280],
    ["M9", 88.918, 489.280],
    ["M9", 88.918, 491.280],
    ["M9", 88.918, 493.280],
    ["M9", 82.668, 477.280],
    ["M9", 82.668, 479.280],
    ["M9", 82.668, 481.280],
    ["M9", 82.668, 483.280],
    ["M9", 82.668, 485.280],
    ["M9", 82.668, 487.280],
    ["M9", 82.668, 489.280],
    ["M9", 82.668, 491.280],
    ["M9", 82.668, 493.280],
    ["M9", 76.418, 477.280],
    ["M9", 76.418, 479.280],
    ["M9", 76.418, 481.280],
    ["M9", 76.418, 483.280],
    ["M9", 76.418, 485.280],
    ["M9", 76.418, 487.280],
    ["M9", 76.418, 489.280],
    ["M9", 76.418, 491.280],
    ["M9", 76.418, 493.280],
    ["M9", 138.918, 327.280],
    ["M9", 138.918, 329.280],
    ["M9", 138.918, 331.280],
    ["M9", 138.918, 333.280],
    ["M9", 138.918, 335.280],
    ["M9", 138.918, 337.280],
    ["M9", 138.918, 339.280],
    ["M9", 138.918, 341.280],
    ["M9", 138.918, 343.280],
    ["M9", 132.668, 327.280],
    ["M9", 132.668, 329.280],
    ["M9", 132.668, 331.280],
    ["M9", 132.668, 333.280],
    ["M9", 132.668, 335.280],
    ["M9", 132.668, 337.280],
    ["M9", 132.668, 339.280],
    ["M9", 132.668, 341.280],
    ["M9", 132.668, 343.280],
    ["M9", 126.418, 327.280],
    ["M9", 126.418, 329.280],
    ["M9", 126.418, 331.280],
    ["M9", 126.418, 333.280],
    ["M9", 126.418, 335.280],
    ["M9", 126.418, 337.280],
    ["M9", 126.418, 339.280],
    ["M9", 126.418, 341.280],
    ["M9", 126.418, 343.280],
    ["M9", 138.918, 427.280],
    ["M9", 138.918, 429.280],
    ["M9", 138.918, 431.280],
    ["M9", 138.918, 433.280],
    ["M9", 138.918, 435.280],
    ["M9", 138.918, 437.280],
    ["M9", 138.918, 439.280],
    ["M9", 138.918, 441.280],
    ["M9", 138.918, 443.280],
    ["M9", 132.668, 427.280],
    ["M9", 132.668, 429.280],
    ["M9", 132.668, 431.280],
    ["M9", 132.668, 433.280],
    ["M9", 132.668, 435.280],
    ["M9", 132.668, 437.280],
    ["M9", 132.668, 439.280],
    ["M9", 132.668, 441.280],
    ["M9", 132.668, 443.280],
    ["M9", 126.418, 427.280],
    ["M9", 126.418, 429.280],
    ["M9", 126.418, 431.280],
    ["M9", 126.418, 433.280],
    ["M9", 126.418, 435.280],
    ["M9", 126.418, 437.280],
    ["M9", 126.418, 439.280],
    ["M9", 126.418, 441.280],
    ["M9", 126.418, 443.280],
    ["M9", 188.918, 77.280],
    ["M9", 188.918, 79.280],
    ["M9", 188.918, 81.280],
    ["M9", 188.918, 83.280],
    ["M9", 188.918, 85.280],
    ["M9", 188.918, 87.280],
    ["M9", 188.918, 89.280],
    ["M9", 188.918, 91.280],
    ["M9", 188.918, 93.280],
    ["M9", 182.668, 77.280],
    ["M9", 182.668, 79.280],
    ["M9", 182.668, 81.280],
    ["M9", 182.668, 83.280],
    ["M9", 182.668, 85.280],
    ["M9", 182.668, 87.280],
    ["M9", 182.668, 89.280],
    ["M9", 182.668, 91.280],
    ["M9", 182.668, 93.280],
    ["M9", 176.418, 77.280],
    ["M9", 176.418, 79.280],
    ["M9", 176.418, 81.280],
    ["M9", 176.418, 83.280],
    ["M9", 176.418, 85.280],
    ["M9", 176.418, 87.280],
    ["M9", 176.418, 89.280],
    ["M9", 176.418, 91.280],
    ["M9", 176.418, 93.280],
    ["M9", 188.918, 177.280],
    ["M9", 188.918, 179.280],
    ["M9", 188.918, 181.280],
    ["M9", 188.918, 183.280],
    ["M9", 188.918, 185.280],
    ["M9", 188.918, 187.280],
    ["M9", 188.918, 189.280],
    ["M9", 188.918, 191.280],
    ["M9", 188.918, 193.280],
    ["M9", 182.668, 177.280],
    ["M9", 182.668, 179.280],
    ["M9", 182.668, 181.280],
    ["M9", 182.668, 183.280],
    ["M9", 182.668, 185.280],
    ["M9", 182.668, 187.280],
    ["M9", 182.668, 189.280],
    ["M9", 182.668, 191.280],
    ["M9", 182.668, 193.280],
    ["M9", 176.418, 177.280],
    ["M9", 176.418, 179.280],
    ["M9", 176.418, 181.280],
    ["M9", 176.418, 183.280],
    ["M9", 176.418, 185.280],
    ["M9", 176.418, 187.280],
    ["M9", 176.418, 189.280],
    ["M9", 176.418, 191.280],
    ["M9", 176.418, 193.280],
    ["M9", 188.918, 277.280],
    ["M9", 188.918, 279.280],
    ["M9", 188.918, 281.280],
    ["M9", 188.918, 283.280],
    ["M9", 188.918, 285.280],
    ["M9", 188.918, 287.280],
    ["M9", 188.918, 289.280],
    ["M9", 188.918, 291.280],
    ["M9", 188.918, 293.280],
    ["M9", 182.668, 277.280],
    ["M9", 182.668, 279.280],
    ["M9", 182.668, 281.280],
    ["M9", 182.668, 283.280],
    ["M9", 182.668, 285.280],
    ["M9", 182.668, 287.280],
    ["M9", 182.668, 289.280],
    ["M9", 182.668, 291.280],
    ["M9", 182.668, 293.280],
    ["M9", 176.418, 277.280],
    ["M9", 176.418, 279.280],
    ["M9", 176.418, 281.280],
    ["M9", 176.418, 283.280],
    ["M9", 176.418, 285.280],
    ["M9", 176.418, 287.280],
    ["M9", 176.418, 289.280],
    ["M9", 176.418, 291.280],
    ["M9", 176.418, 293.280],
    ["M9", 188.918, 377.280],
    ["M9", 188.918, 379.280],
    ["M9", 188.918, 381.280],
    ["M9", 188.918, 383.280],
    ["M9", 188.918, 385.280],
    ["M9", 188.918, 387.280],
    ["M9", 188.918, 389.280],
    ["M9", 188.918, 391.280],
    ["M9", 188.918, 393.280],
    ["M9", 182.668, 377.280],
    ["M9", 182.668, 379.280],
    ["M9", 182.668, 381.280],
    ["M9", 182.668, 383.280],
    ["M9", 182.668, 385.280],
    ["M9", 182.668, 387.280],
    ["M9", 182.668, 389.280],
    ["M9", 182.668, 391.280],
    ["M9", 182.668, 393.280],
    ["M9", 176.418, 377.280],
    ["M9", 176.418, 379.280],
    ["M9", 176.418, 381.280],
    ["M9", 176.418, 383.280],
    ["M9", 176.418, 385.280],
    ["M9", 176.418, 387.280],
    ["M9", 176.418, 389.280],
    ["M9", 176.418, 391.280],
    ["M9", 176.418, 393.280],
    ["M9", 188.918, 477.280],
    ["M9", 188.918, 479.280],
    ["M9", 188.918, 481.280],
    ["M9", 188.918, 483.280],
    ["M9", 188.918, 485.280],
    ["M9", 188.918, 487.280],
    ["M9", 188.918, 489.280],
    ["M9", 188.918, 491.280],
    ["M9", 188.918, 493.280],
    ["M9", 182.668, 477.280],
    ["M9", 182.668, 479.280],
    ["M9", 182.668, 481.280],
    ["M9", 182.668, 483.280],
    ["M9", 182.668, 485.280],
    ["M9", 182.668, 487.280],
    ["M9", 182.668, 489.280],
    ["M9", 182.668, 491.280],
    ["M9", 182.668, 493.280],
    ["M9", 176.418, 477.280],
    ["M9", 176.418, 479.280],
    ["M9", 176.418, 481.280],
    ["M9", 176.418, 483.280],
    ["M9", 176.418, 485.280],
    ["M9", 176.418, 487.280],
    ["M9", 176.418, 489.280],
    ["M9", 176.418, 491.280],
    ["M9", 176.418, 493.280],
    ["M9", 238.918, 27.280],
    ["M9", 238.918, 29.280],
    ["M9", 238.918, 31.280],
    ["M9", 238.918, 33.280],
    ["M9", 238.918, 35.280],
    ["M9", 238.918, 37.280],
    ["M9", 238.918, 39.280],
    ["M9", 238.918, 41.280],
    ["M9", 238.918, 43.280],
    ["M9", 232.668, 27.280],
    ["M9", 232.668, 29.280],
    ["M9", 232.668, 31.280],
    ["M9", 232.668, 33.280],
    ["M9", 232.668, 35.280],
    ["M9", 232.668, 37.280],
    ["M9", 232.668, 39.280],
    ["M9", 232.668, 41.280],
    ["M9", 232.668, 43.280],
    ["M9", 226.418, 27.280],
    ["M9", 226.418, 29.280],
    ["M9", 226.418, 31.280],
    ["M9", 226.418, 33.280],
    ["M9", 226.418, 35.280],
    ["M9", 226.418, 37.280],
    ["M9", 226.418, 39.280],
    ["M9", 226.418, 41.280],
    ["M9", 226.418, 43.280],
    ["M9", 238.918, 127.280],
    ["M9", 238.918, 129.280],
    ["M9", 238.918, 131.280],
    ["M9", 238.918, 133.280],
    ["M9", 238.918, 135.280],
    ["M9", 238.918, 137.280],
    ["M9", 238.918, 139.280],
    ["M9", 238.918, 141.280],
    ["M9", 238.918, 143.280],
    ["M9", 232.668, 127.280],
    ["M9", 232.668, 129.280],
    ["M9", 232.668, 131.280],
    ["M9", 232.668, 133.280],
    ["M9", 232.668, 135.280],
    ["M9", 232.668, 137.280],
    ["M9", 232.668, 139.280],
    ["M9", 232.668, 141.280],
    ["M9", 232.668, 143.280],
    ["M9", 226.418, 127.280],
    ["M9", 226.418, 129.280],
    ["M9", 226.418, 131.280],
    ["M9", 226.418, 133.280],
    ["M9", 226.418, 135.280],
    ["M9", 226.418, 137.280],
    ["M9", 226.418, 139.280],
    ["M9", 226.418, 141.280],
    ["M9", 226.418, 143.280],
    ["M9", 238.918, 227.280],
    ["M9", 238.918, 229.280],
    ["M9", 238.918, 231.280],
    ["M9", 238.918, 233.280],
    ["M9", 238.918, 235.280],
    ["M9", 238.918, 237.280],
    ["M9", 238.918, 239.280],
    ["M9", 238.918, 241.280],
    ["M9", 238.918, 243.280],
    ["M9", 232.668, 227.280],
    ["M9", 232.668, 229.280],
    ["M9", 232.668, 231.280],
    ["M9", 232.668, 233.280],
    ["M9", 232.668, 235.280],
    ["M9", 232.668, 237.280],
    ["M9", 232.668, 239.280],
    ["M9", 232.668, 241.280],
    ["M9", 232.668, 243.280],
    ["M9", 226.418, 227.280],
    ["M9", 226.418, 229.280],
    ["M9", 226.418, 231.280],
    ["M9", 226.418, 233.280],
    ["M9", 226.418, 235.280],
    ["M9", 226.418, 237.280],
    ["M9", 226.418, 239.280],
    ["M9", 226.418, 241.280],
    ["M9", 226.418, 243.280],
    ["M9", 238.918, 327.280],
    ["M9", 238.918, 329.280],
    ["M9", 238.918, 331.280],
    ["M9", 238.918, 333.280],
    ["M9", 238.918, 335.280],
    ["M9", 238.918, 337.280],
    ["M9", 238.918, 339.280],
    ["M9", 238.918, 341.280],
    ["M9", 238.918, 343.280],
    ["M9", 232.668, 327.280],
    ["M9", 232.668, 329.280],
    ["M9", 232.668, 331.280],
    ["M9", 232.668, 333.280],
    ["M9", 232.668, 335.280],
    ["M9", 232.668, 337.280],
    ["M9", 232.668, 339.280],
    ["M9", 232.668, 341.280],
    ["M9", 232.668, 343.280],
    ["M9", 226.418, 327.280],
    ["M9", 226.418, 329.280],
    ["M9", 226.418, 331.280],
    ["M9", 226.418, 333.280],
    ["M9", 226.418, 335.280],
    ["M9", 226.418, 337.280],
    ["M9", 226.418, 339.280],
    ["M9", 226.418, 341.280],
    ["M9", 226.418, 343.280],
    ["M9", 238.918, 427.280],
    ["M9", 238.918, 429.280],
    ["M9", 238.918, 431.280],
    ["M9", 238.918, 433.280],
    ["M9", 238.918, 435.280],
    ["M9", 238.918, 437.280],
    ["M9", 238.918, 439.280],
    ["M9", 238.918, 441.280],
    ["M9", 238.918, 443.280],
    ["M9", 232.668, 427.280],
    ["M9", 232.668, 429.280],
    ["M9", 232.668, 431.280],
    ["M9", 232.668, 433.280],
    ["M9", 232.668, 435.280],
    ["M9", 232.668, 437.280],
    ["M9", 232.668, 439.280],
    ["M9", 232.668, 441.280],
    ["M9", 232.668, 443.280],
    ["M9", 226.418, 427.280],
    ["M9", 226.418, 429.280],
    ["M9", 226.418, 431.280],
    ["M9", 226.418, 433.280],
    ["M9", 226.418, 435.280],
    ["M9", 226.418, 437.280],
    ["M9", 226.418, 439.280],
    ["M9", 226.418, 441.280],
    ["M9", 226.418, 443.280],
    ["M9", 288.918, 77.280],
    ["M9", 288.918, 79.280],
    ["M9", 288.918, 81.280],
    ["M9", 288.918, 83.280],
    ["M9", 288.918, 85.280],
    ["M9", 288.918, 87.280],
    ["M9", 288.918, 89.280],
    ["M9", 288.918, 91.280],
    ["M9", 288.918, 93.280],
    ["M9", 282.668, 77.280],
    ["M9", 282.668, 79.280],
    ["M9", 282.668, 81.280],
    ["M9", 282.668, 83.280],
    ["M9", 282.668, 85.280],
    ["M9", 282.668, 87.280],
    ["M9", 282.668, 89.280],
    ["M9", 282.668, 91.280],
    ["M9", 282.668, 93.280],
    ["M9", 276.418, 77.280],
    ["M9", 276.418, 79.280],
    ["M9", 276.418, 81.280],
    ["M9", 276.418, 83.280],
    ["M9", 276.418, 85.280],
    ["M9", 276.418, 87.280],
    ["M9", 276.418, 89.280],
    ["M9", 276.418, 91.280],
    ["M9", 276.418, 93.280],
    ["M9", 288.918, 177.280],
    ["M9", 288.918, 179.280],
    ["M9", 288.918, 181.280],
    ["M9", 288.918, 183.280],
    ["M9", 288.918, 185.280],
    ["M9", 288.918, 187.280],
    ["M9", 288.918, 189.280],
    ["M9", 288.918, 191.280],
    ["M9", 288.918, 193.280],
    ["M9", 282.668, 177.280],
    ["M9", 282.668, 179.280],
    ["M9", 282.668, 181.280],
    ["M9", 282.668, 183.280],
    ["M9", 282.668, 185.280],
    ["M9", 282.668, 187.280],
    ["M9", 282.668, 189.280],
    ["M9", 282.668, 191.280],
    ["M9", 282.668, 193.280],
    ["M9", 276.418, 177.280],
    ["M9", 276.418, 179.280],
    ["M9", 276.418, 181.280],
    ["M9", 276.418, 183.280],
    ["M9", 276.418, 185.280],
    ["M9", 276.418, 187.280],
    ["M9", 276.418, 189.280],
    ["M9", 276.418, 191.280],
    ["M9", 276.418, 193.280],
    ["M9", 288.918, 277.280],
    ["M9", 288.918, 279.280],
    ["M9", 288.918, 281.280],
    ["M9", 288.918, 283.280],
    ["M9", 288.918, 285.280],
    ["M9", 288.918, 287.280],
    ["M9", 288.918, 289.280],
    ["M9", 288.918, 291.280],
    ["M9", 288.918, 293.280],
    ["M9", 282.668, 277.280],
    ["M9", 282.668, 279.280],
    ["M9", 282.668, 281.280],
    ["M9", 282.668, 283.280],
    ["M9", 282.668, 285.280],
    ["M9", 282.668, 287.280],
    ["M9", 282.668, 289.280],
    ["M9", 282.668, 291.280],
    ["M9", 282.668, 293.280],
    ["M9", 276.418, 277.280],
    ["M9", 276.418, 279.280],
    ["M9", 276.418, 281.280],
    ["M9", 276.418, 283.280],
    ["M9", 276.418, 285.280],
    ["M9", 276.418, 287.280],
    ["M9", 276.418, 289.280],
    ["M9", 276.418, 291.280],
    ["M9", 276.418, 293.280],
    ["M9", 288.918, 377.280],
    ["M9", 288.918, 379.280],
    ["M9", 288.918, 381.280],
    ["M9", 288.918, 383.280],
    ["M9", 288.918, 385.280],
    ["M9", 288.918, 387.280],
    ["M9", 288.918, 389.280],
    ["M9", 288.918, 391.280],
    ["M9", 288.918, 393.280],
    ["M9", 282.668, 377.280],
    ["M9", 282.668, 379.280],
    ["M9", 282.668, 381.280],
    ["M9", 282.668, 383.280],
    ["M9", 282.668, 385.280],
    ["M9", 282.668, 387.280],
    ["M9", 282.668, 389.280],
    ["M9", 282.668, 391.280],
    ["M9", 282.668, 393.280],
    ["M9", 276.418, 377.280],
    ["M9", 276.418, 379.280],
    ["M9", 276.418, 381.280],
    ["M9", 276.418, 383.280],
    ["M9", 276.418, 385.280],
    ["M9", 276.418, 387.280],
    ["M9", 276.418, 389.280],
    ["M9", 276.418, 391.280],
    ["M9", 276.418, 393.280],
    ["M9", 288.918, 477.280],
    ["M9", 288.918, 479.280],
    ["M9", 288.918, 481.280],
    ["M9", 288.918, 483.280],
    ["M9", 288.918, 485.280],
    ["M9", 288.918, 487.280],
    ["M9", 288.918, 489.280],
    ["M9", 288.918, 491.280],
    ["M9", 288.918, 493.280],
    ["M9", 282.668, 477.280],
    ["M9", 282.668, 479.280],
    ["M9", 282.668, 481.280],
    ["M9", 282.668, 483.280],
    ["M9", 282.668, 485.280],
    ["M9", 282.668, 487.280],
    ["M9", 282.668, 489.280],
    ["M9", 282.668, 491.280],
    ["M9", 282.668, 493.280],
    ["M9", 276.418, 477.280],
    ["M9", 276.418, 479.280],
    ["M9", 276.418, 481.280],
    ["M9", 276.418, 483.280],
    ["M9", 276.418, 485.280],
    ["M9", 276.418, 487.280],
    ["M9", 276.418, 489.280],
    ["M9", 276.418, 491.280],
    ["M9", 276.418, 493.280],
]
sources.VSS = [
    ["M9", 35.918, 277.280],
    ["M9", 35.918, 279.280],
    ["M9", 35.918, 281.280],
    ["M9", 35.918, 283.280],
    ["M9", 35.918, 285.280],
    ["M9", 35.918, 287.280],
    ["M9", 35.918, 289.280],
    ["M9", 35.918, 291.280],
    ["M9", 35.918, 293.280],
    ["M9", 29.668, 277.280],
    ["M9", 29.668, 279.280],
    ["M9", 29.668, 281.280],
    ["M9", 29.668, 283.280],
    ["M9", 29.668, 285.280],
    ["M9", 29.668, 287.280],
    ["M9", 29.668, 289.280],
    ["M9", 29.668, 291.280],
    ["M9", 29.668, 293.280],
    ["M9", 23.418, 277.280],
    ["M9", 23.418, 279.280],
    ["M9", 23.418, 281.280],
    ["M9", 23.418, 283.280],
    ["M9", 23.418, 285.280],
    ["M9", 23.418, 287.280],
    ["M9", 23.418, 289.280],
    ["M9", 23.418, 291.280],
    ["M9", 23.418, 293.280],
    ["M9", 35.918, 377.280],
    ["M9", 35.918, 379.280],
    ["M9", 35.918, 381.280],
    ["M9", 35.918, 383.280],
    ["M9", 35.918, 385.280],
    ["M9", 35.918, 387.280],
    ["M9", 35.918, 389.280],
    ["M9", 35.918, 391.280],
    ["M9", 35.918, 393.280],
    ["M9", 29.668, 377.280],
    ["M9", 29.668, 379.280],
    ["M9", 29.668, 381.280],
    ["M9", 29.668, 383.280],
    ["M9", 29.668, 385.280],
    ["M9", 29.668, 387.280],
    ["M9", 29.668, 389.280],
    ["M9", 29.668, 391.280],
    ["M9", 29.668, 393.280],
    ["M9", 23.418, 377.280],
    ["M9", 23.418, 379.280],
    ["M9", 23.418, 381.280],
    ["M9", 23.418, 383.280],
    ["M9", 23.418, 385.280],
    ["M9", 23.418, 387.280],
    ["M9", 23.418, 389.280],
    ["M9", 23.418, 391.280],
    ["M9", 23.418, 393.280],
    ["M9", 35.918, 477.280],
    ["M9", 35.918, 479.280],
    ["M9", 35.918, 481.280],
    ["M9", 35.918, 483.280],
    ["M9", 35.918, 485.280],
    ["M9", 35.918, 487.280],
    ["M9", 35.918, 489.280],
    ["M9", 35.918, 491.280],
    ["M9", 35.918, 493.280],
    ["M9", 29.668, 477.280],
    ["M9", 29.668, 479.280],
    ["M9", 29.668, 481.280],
    ["M9", 29.668, 483.280],
    ["M9", 29.668, 485.280],
    ["M9", 29.668, 487.280],
    ["M9", 29.668, 489.280],
    ["M9", 29.668, 491.280],
    ["M9", 29.668, 493.280],
    ["M9", 23.418, 477.280],
    ["M9", 23.418, 479.280],
    ["M9", 23.418, 481.280],
    ["M9", 23.418, 483.280],
    ["M9", 23.418, 485.280],
    ["M9", 23.418, 487.280],
    ["M9", 23.418, 489.280],
    ["M9", 23.418, 491.280],
    ["M9", 23.418, 493.280],
    ["M9", 85.918, 327.280],
    ["M9", 85.918, 329.280],
    ["M9", 85.918, 331.280],
    ["M9", 85.918, 333.280],
    ["M9", 85.918, 335.280],
    ["M9", 85.918, 337.280],
    ["M9", 85.918, 339.280],
    ["M9", 85.918, 341.280],
    ["M9", 85.918, 343.280],
    ["M9", 79.668, 327.280],
    ["M9", 79.668, 329.280],
    ["M9", 79.668, 331.280],
    ["M9", 79.668, 333.280],
    ["M9", 79.668, 335.280],
    ["M9", 79.668, 337.280],
    ["M9", 79.668, 339.280],
    ["M9", 79.668, 341.280],
    ["M9", 79.668, 343.280],
    ["M9", 73.418, 327.280],
    ["M9", 73.418, 329.280],
    ["M9", 73.418, 331.280],
    ["M9", 73.418, 333.280],
    ["M9", 73.418, 335.280],
    ["M9", 73.418, 337.280],
    ["M9", 73.418, 339.280],
    ["M9", 73.418, 341.280],
    ["M9", 73.418, 343.280],
    ["M9", 85.918, 427.280],
    ["M9", 85.918, 429.280],
    ["M9", 85.918, 431.280],
    ["M9", 85.918, 433.280],
    ["M9", 85.918, 435.280],
    ["M9", 85.918, 437.280],
    ["M9", 85.918, 439.280],
    ["M9", 85.918, 441.280],
    ["M9", 85.918, 443.280],
    ["M9", 79.668, 427.280],
    ["M9", 79.668, 429.280],
    ["M9", 79.668, 431.280],
    ["M9", 79.668, 433.280],
    ["M9", 79.668, 435.280],
    ["M9", 79.668, 437.280],
    ["M9", 79.668, 439.280],
    ["M9", 79.668, 441.280],
    ["M9", 79.668, 443.280],
    ["M9", 73.418, 427.280],
    ["M9", 73.418, 429.280],
    ["M9", 73.418, 431.280],
    ["M9", 73.418, 433.280],
    ["M9", 73.418, 435.280],
    ["M9", 73.418, 437.280],
    ["M9", 73.418, 439.280],
    ["M9", 73.418, 441.280],
    ["M9", 73.418, 443.280],
    ["M9", 135.918, 277.280],
    ["M9", 135.918, 279.280],
    ["M9", 135.918, 281.280],
    ["M9", 135.918, 283.280],
    ["M9", 135.918, 285.280],
    ["M9", 135.918, 287.280],
    ["M9", 135.918, 289.280],
    ["M9", 135.918, 291.280],
    ["M9", 135.918, 293.280],
    ["M9", 129.668, 277.280],
    ["M9", 129.668, 279.280],
    ["M9", 129.668, 281.280],
    ["M9", 129.668, 283.280],
    ["M9", 129.668, 285.280],
    ["M9", 129.668, 287.280],
    ["M9", 129.668, 289.280],
    ["M9", 129.668, 291.280],
    ["M9", 129.668, 293.280],
    ["M9", 123.418, 277.280],
    ["M9", 123.418, 279.280],
    ["M9", 123.418, 281.280],
    ["M9", 123.418, 283.280],
    ["M9", 123.418, 285.280],
    ["M9", 123.418, 287.280],
    ["M9", 123.418, 289.280],
    ["M9", 123.418, 291.280],
    ["M9", 123.418, 293.280],
    ["M9", 135.918, 377.280],
    ["M9", 135.918, 379.280],
    ["M9", 135.918, 381.280],
    ["M9", 135.918, 383.280],
    ["M9", 135.918, 385.280],
    ["M9", 135.918, 387.280],
    ["M9", 135.918, 389.280],
    ["M9", 135.918, 391.280],
    ["M9", 135.918, 393.280],
    ["M9", 129.668, 377.280],
    ["M9", 129.668, 379.280],
    ["M9", 129.668, 381.280],
    ["M9", 129.668, 383.280],
    ["M9", 129.668, 385.280],
    ["M9", 129.668, 387.280],
    ["M9", 129.668, 389.280],
    ["M9", 129.668, 391.280],
    ["M9", 129.668, 393.280],
    ["M9", 123.418, 377.280],
    ["M9", 123.418, 379.280],
    ["M9", 123.418, 381.280],
    ["M9", 123.418, 383.280],
    ["M9", 123.418, 385.280],
    ["M9", 123.418, 387.280],
    ["M9", 123.418, 389.280],
    ["M9", 123.418, 391.280],
    ["M9", 123.418, 393.280],
    ["M9", 135.918, 477.280],
    ["M9", 135.918, 479.280],
    ["M9", 135.918, 481.280],
    ["M9", 135.918, 483.280],
    ["M9", 135.918, 485.280],
    ["M9", 135.918, 487.280],
    ["M9", 135.918, 489.280],
    ["M9", 135.918, 491.280],
    ["M9", 135.918, 493.280],
    ["M9", 129.668, 477.280],
    ["M9", 129.668, 479.280],
    ["M9", 129.668, 481.280],
    ["M9", 129.668, 483.280],
    ["M9", 129.668, 485.280],
    ["M9", 129.668, 487.280],
    ["M9", 129.668, 489.280],
    ["M9", 129.668, 491.280],
    ["M9", 129.668, 493.280],
    ["M9", 123.418, 477.280],
    ["M9", 123.418, 479.280],
    ["M9", 123.418, 481.280],
    ["M9", 123.418, 483.280],
    ["M9", 123.418, 485.280],
    ["M9", 123.418, 487.280],
    ["M9", 123.418, 489.280],
    ["M9", 123.418, 491.280],
    ["M9", 123.418, 493.280],
    ["M9", 185.918, 27.280],
    ["M9", 185.918, 29.280],
    ["M9", 185.918, 31.280],
    ["M9", 185.918, 33.280],
    ["M9", 185.918, 35.280],
    ["M9", 185.918, 37.280],
    ["M9", 185.918, 39.280],
    ["M9", 185.918, 41.280],
    ["M9", 185.918, 43.280],
    ["M9", 179.668, 27.280],
    ["M9", 179.668, 29.280],
    ["M9", 179.668, 31.280],
    ["M9", 179.668, 33.280],
    ["M9", 179.668, 35.280],
    ["M9", 179.668, 37.280],
    ["M9", 179.668, 39.280],
    ["M9", 179.668, 41.280],
    ["M9", 179.668, 43.280],
    ["M9", 173.418, 27.280],
    ["M9", 173.418, 29.280],
    ["M9", 173.418, 31.280],
    ["M9", 173.418, 33.280],
    ["M9", 173.418, 35.280],
    ["M9", 173.418, 37.280],
    ["M9", 173.418, 39.280],
    ["M9", 173.418, 41.280],
    ["M9", 173.418, 43.280],
    ["M9", 185.918, 127.280],
    ["M9", 185.918, 129.280],
    ["M9", 185.918, 131.280],
    ["M9", 185.918, 133.280],
    ["M9", 185.918, 135.280],
    ["M9", 185.918, 137.280],
    ["M9", 185.918, 139.280],
    ["M9", 185.918, 141.280],
    ["M9", 185.918, 143.280],
    ["M9", 179.668, 127.280],
    ["M9", 179.668, 129.280],
    ["M9", 179.668, 131.280],
    ["M9", 179.668, 133.280],
    ["M9", 179.668, 135.280],
    ["M9", 179.668, 137.280],
    ["M9", 179.668, 139.280],
    ["M9", 179.668, 141.280],
    ["M9", 179.668, 143.280],
    ["M9", 173.418, 127.280],
    ["M9", 173.418, 129.280],
    ["M9", 173.418, 131.280],
    ["M9", 173.418, 133.280],
    ["M9", 173.418, 135.280],
    ["M9", 173.418, 137.280],
    ["M9", 173.418, 139.280],
    ["M9", 173.418, 141.280],
    ["M9", 173.418, 143.280],
    ["M9", 185.918, 227.280],
    ["M9", 185.918, 229.280],
    ["M9", 185.918, 231.280],
    ["M9", 185.918, 233.280],
    ["M9", 185.918, 235.280],
    ["M9", 185.918, 237.280],
    ["M9", 185.918, 239.280],
    ["M9", 185.918, 241.280],
    ["M9", 185.918, 243.280],
    ["M9", 179.668, 227.280],
    ["M9", 179.668, 229.280],
    ["M9", 179.668, 231.280],
    ["M9", 179.668, 233.280],
    ["M9", 179.668, 235.280],
    ["M9", 179.668, 237.280],
    ["M9", 179.668, 239.280],
    ["M9", 179.668, 241.280],
    ["M9", 179.668, 243.280],
    ["M9", 173.418, 227.280],
    ["M9", 173.418, 229.280],
    ["M9", 173.418, 231.280],
    ["M9", 173.418, 233.280],
    ["M9", 173.418, 235.280],
    ["M9", 173.418, 237.280],
    ["M9", 173.418, 239.280],
    ["M9", 173.418, 241.280],
    ["M9", 173.418, 243.280],
    ["M9", 185.918, 327.280],
    ["M9", 185.918, 329.280],
    ["M9", 185.918, 331.280],
    ["M9", 185.918, 333.280],
    ["M9", 185.918, 335.280],
    ["M9", 185.918, 337.280],
    ["M9", 185.918, 339.280],
    ["M9", 185.918, 341.280],
    ["M9", 185.918, 343.280],
    ["M9", 179.668, 327.280],
    ["M9", 179.668, 329.280],
    ["M9", 179.668, 331.280],
    ["M9", 179.668, 333.280],
    ["M9", 179.668, 335.280],
    ["M9", 179.668, 337.280],
    ["M9", 179.668, 339.280],
    ["M9", 179.668, 341.280],
    ["M9", 179.668, 343.280],
    ["M9", 173.418, 327.280],
    ["M9", 173.418, 329.280],
    ["M9", 173.418, 331.280],
    ["M9", 173.418, 333.280],
    ["M9", 173.418, 335.280],
    ["M9", 173.418, 337.280],
    ["M9", 173.418, 339.280],
    ["M9", 173.418, 341.280],
    ["M9", 173.418, 343.280],
    ["M9", 185.918, 427.280],
    ["M9", 185.918, 429.280],
    ["M9", 185.918, 431.280],
    ["M9", 185.918, 433.280],
    ["M9", 185.918, 435.280],
    ["M9", 185.918, 437.280],
    ["M9", 185.918, 439.280],
    ["M9", 185.918, 441.280],
    ["M9", 185.918, 443.280],
    ["M9", 179.668, 427.280],
    ["M9", 179.668, 429.280],
    ["M9", 179.668, 431.280],
    ["M9", 179.668, 433.280],
    ["M9", 179.668, 435.280],
    ["M9", 179.668, 437.280],
    ["M9", 179.668, 439.280],
    ["M9", 179.668, 441.280],
    ["M9", 179.668, 443.280],
    ["M9", 173.418, 427.280],
    ["M9", 173.418, 429.280],
    ["M9", 173.418, 431.280],
    ["M9", 173.418, 433.280],
    ["M9", 173.418, 435.280],
    ["M9", 173.418, 437.280],
    ["M9", 173.418, 439.280],
    ["M9", 173.418, 441.280],
    ["M9", 173.418, 443.280],
    ["M9", 235.918, 77.280],
    ["M9", 235.918, 79.280],
    ["M9", 235.918, 81.280],
    ["M9", 235.918, 83.280],
    ["M9", 235.918, 85.280],
    ["M9", 235.918, 87.280],
    ["M9", 235.918, 89.280],
    ["M9", 235.918, 91.280],
    ["M9", 235.918, 93.280],
    ["M9", 229.668, 77.280],
    ["M9", 229.668, 79.280],
    ["M9", 229.668, 81.280],
    ["M9", 229.668, 83.280],
    ["M9", 229.668, 85.280],
    ["M9", 229.668, 87.280],
    ["M9", 229.668, 89.280],
    ["M9", 229.668, 91.280],
    ["M9", 229.668, 93.280],
    ["M9", 223.418, 77.280],
    ["M9", 223.418, 79.280],
    ["M9", 223.418, 81.280],
    ["M9", 223.418, 83.280],
    ["M9", 223.418, 85.280],
    ["M9", 223.418, 87.280],
    ["M9", 223.418, 89.280],
    ["M9", 223.418, 91.280],
    ["M9", 223.418, 93.280],
    ["M9", 235.918, 177.280],
    ["M9", 235.918, 179.280],
    ["M9", 235.918, 181.280],
    ["M9", 235.918, 183.280],
    ["M9", 235.918, 185.280],
    ["M9", 235.918, 187.280],
    ["M9", 235.918, 189.280],
    ["M9", 235.918, 191.280],
    ["M9", 235.918, 193.280],
    ["M9", 229.668, 177.280],
    ["M9", 229.668, 179.280],
    ["M9", 229.668, 181.280],
    ["M9", 229.668, 183.280],
    ["M9", 229.668, 185.280],
    ["M9", 229.668, 187.280],
    ["M9", 229.668, 189.280],
    ["M9", 229.668, 191.280],
    ["M9", 229.668, 193.280],
    ["M9", 223.418, 177.280],
    ["M9", 223.418, 179.280],
    ["M9", 223.418, 181.280],
    ["M9", 223.418, 183.280],
    ["M9", 223.418, 185.280],
    ["M9", 223.418, 187.280],
    ["M9", 223.418, 189.280],
    ["M9", 223.418, 191.280],
    ["M9", 223.418, 193.280],
    ["M9", 235.918, 277.280],
    ["M9", 235.918, 279.280],
    ["M9", 235.918, 281.280],
    ["M9", 235.918, 283.280],
    ["M9", 235.918, 285.280],
    ["M9", 235.918, 287.280],
    ["M9", 235.918, 289.280],
    ["M9", 235.918, 291.280],
    ["M9", 235.918, 293.280],
    ["M9", 229.668, 277.280],
    ["M9", 229.668, 279.280],
    ["M9", 229.668, 281.280],
    ["M9", 229.668, 283.280],
    ["M9", 229.668, 285.280],
    ["M9", 229.668, 287.280],
    ["M9", 229.668, 289.280],
    ["M9", 229.668, 291.280],
    ["M9", 229.668, 293.280],
    ["M9", 223.418, 277.280],
    ["M9", 223.418, 279.280],
    ["M9", 223.418, 281.280],
    ["M9", 223.418, 283.280],
    ["M9", 223.418, 285.280],
    ["M9", 223.418, 287.280],
    ["M9", 223.418, 289.280],
    ["M9", 223.418, 291.280],
    ["M9", 223.418, 293.280],
    ["M9", 235.918, 377.280],
    ["M9", 235.918, 379.280],
    ["M9", 235.918, 381.280],
    ["M9", 235.918, 383.280],
    ["M9", 235.918, 385.280],
    ["M9", 235.918, 387.280],
    ["M9", 235.918, 389.280],
    ["M9", 235.918, 391.280],
    ["M9", 235.918, 393.280],
    ["M9", 229.668, 377.280],
    ["M9", 229.668, 379.280],
    ["M9", 229.668, 381.280],
    ["M9", 229.668, 383.280],
    ["M9", 229.668, 385.280],
    ["M9", 229.668, 387.280],
    ["M9", 229.668, 389.280],
    ["M9", 229.668, 391.280],
    ["M9", 229.668, 393.280],
    ["M9", 223.418, 377.280],
    ["M9", 223.418, 379.280],
    ["M9", 223.418, 381.280],
    ["M9", 223.418, 383.280],
    ["M9", 223.418, 385.280],
    ["M9", 223.418, 387.280],
    ["M9", 223.418, 389.280],
    ["M9", 223.418, 391.280],
    ["M9", 223.418, 393.280],
    ["M9", 235.918, 477.280],
    ["M9", 235.918, 479.280],
    ["M9", 235.918, 481.280],
    ["M9", 235.918, 483.280],
    ["M9", 235.918, 485.280],
    ["M9", 235.918, 487.280],
    ["M9", 235.918, 489.280],
    ["M9", 235.918, 491.280],
    ["M9", 235.918, 493.280],
    ["M9", 229.668, 477.280],
    ["M9", 229.668, 479.280],
    ["M9", 229.668, 481.280],
    ["M9", 229.668, 483.280],
    ["M9", 229.668, 485.280],
    ["M9", 229.668, 487.280],
    ["M9", 229.668, 489.280],
    ["M9", 229.668, 491.280],
    ["M9", 229.668, 493.280],
    ["M9", 223.418, 477.280],
    ["M9", 223.418, 479.280],
    ["M9", 223.418, 481.280],
    ["M9", 223.418, 483.280],
    ["M9", 223.418, 485.280],
    ["M9", 223.418, 487.280],
    ["M9", 223.418, 489.280],
    ["M9", 223.418, 491.280],
    ["M9", 223.418, 493.280],
    ["M9", 285.918, 27.280],
    ["M9", 285.918, 29.280],
    ["M9", 285.918, 31.280],
    ["M9", 285.918, 33.280],
    ["M9", 285.918, 35.280],
    ["M9", 285.918, 37.280],
    ["M9", 285.918, 39.280],
    ["M9", 285.918, 41.280],
    ["M9", 285.918, 43.280],
    ["M9", 279.668, 27.280],
    ["M9", 279.668, 29.280],
    ["M9", 279.668, 31.280],
    ["M9", 279.668, 33.280],
    ["M9", 279.668, 35.280],
    ["M9", 279.668, 37.280],
    ["M9", 279.668, 39.280],
    ["M9", 279.668, 41.280],
    ["M9", 279.668, 43.280],
    ["M9", 273.418, 27.280],
    ["M9", 273.418, 29.280],
    ["M9", 273.418, 31.280],
    ["M9", 273.418, 33.280],
    ["M9", 273.418, 35.280],
    ["M9", 273.418, 37.280],
    ["M9", 273.418, 39.280],
    ["M9", 273.418, 41.280],
    ["M9", 273.418, 43.280],
    ["M9", 285.918, 127.280],
    ["M9", 285.918, 129.280],
    ["M9", 285.918, 131.280],
    ["M9", 285.918, 133.280],
    ["M9", 285.918, 135.280],
    ["M9", 285.918, 137.280],
    ["M9", 285.918, 139.280],
    ["M9", 285.918, 141.280],
    ["M9", 285.918, 143.280],
    ["M9", 279.668, 127.280],
    ["M9", 279.668, 129.280],
    ["M9", 279.668, 131.280],
    ["M9", 279.668, 133.280],
    ["M9", 279.668, 135.280],
    ["M9", 279.668, 137.280],
    ["M9", 279.668, 139.280],
    ["M9", 279.668, 141.280],
    ["M9", 279.668, 143.280],
    ["M9", 273.418, 127.280],
    ["M9", 273.418, 129.280],
    ["M9", 273.418, 131.280],
    ["M9", 273.418, 133.280],
    ["M9", 273.418, 135.280],
    ["M9", 273.418, 137.280],
    ["M9", 273.418, 139.280],
    ["M9", 273.418, 141.280],
    ["M9", 273.418, 143.280],
    ["M9", 285.918, 227.280],
    ["M9", 285.918, 229.280],
    ["M9", 285.918, 231.280],
    ["M9", 285.918, 233.280],
    ["M9", 285.918, 235.280],
    ["M9", 285.918, 237.280],
    ["M9", 285.918, 239.280],
    ["M9", 285.918, 241.280],
    ["M9", 285.918, 243.280],
    ["M9", 279.668, 227.280],
    ["M9", 279.668, 229.280],
    ["M9", 279.668, 231.280],
    ["M9", 279.668, 233.280],
    ["M9", 279.668, 235.280],
    ["M9", 279.668, 237.280],
    ["M9", 279.668, 239.280],
    ["M9", 279.668, 241.280],
    ["M9", 279.668, 243.280],
    ["M9", 273.418, 227.280],
    ["M9", 273.418, 229.280],
    ["M9", 273.418, 231.280],
    ["M9", 273.418, 233.280],
    ["M9", 273.418, 235.280],
    ["M9", 273.418, 237.280],
    ["M9", 273.418, 239.280],
    ["M9", 273.418, 241.280],
    ["M9", 273.418, 243.280],
    ["M9", 285.918, 327.280],
    ["M9", 285.918, 329.280],
    ["M9", 285.918, 331.280],
    ["M9", 285.918, 333.280],
    ["M9", 285.918, 335.280],
    ["M9", 285.918, 337.280],
    ["M9", 285.918, 339.280],
    ["M9", 285.918, 341.280],
    ["M9", 285.918, 343.280],
    ["M9", 279.668, 327.280],
    ["M9", 279.668, 329.280],
    ["M9", 279.668, 331.280],
    ["M9", 279.668, 333.280],
    ["M9", 279.668, 335.280],
    ["M9", 279.668, 337.280],
    ["M9", 279.668, 339.280],
    ["M9", 279.668, 341.280],
    ["M9", 279.668, 343.280],
    ["M9", 273.418, 327.280],
    ["M9", 273.418, 329.280],
    ["M9", 273.418, 331.280],
    ["M9", 273.418, 333.280],
    ["M9", 273.418, 335.280],
    ["M9", 273.418, 337.280],
    ["M9", 273.418, 339.280],
    ["M9", 273.418, 341.280],
    ["M9", 273.418, 343.280],
    ["M9", 285.918, 427.280],
    ["M9", 285.918, 429.280],
    ["M9", 285.918, 431.280],
    ["M9", 285.918, 433.280],
    ["M9", 285.918, 435.280],
    ["M9", 285.918, 437.280],
    ["M9", 285.918, 439.280],
    ["M9", 285.918, 441.280],
    ["M9", 285.918, 443.280],
    ["M9", 279.668, 427.280],
    ["M9", 279.668, 429.280],
    ["M9", 279.668, 431.280],
    ["M9", 279.668, 433.280],
    ["M9", 279.668, 435.280],
    ["M9", 279.668, 437.280],
    ["M9", 279.668, 439.280],
    ["M9", 279.668, 441.280],
    ["M9", 279.668, 443.280],
    ["M9", 273.418, 427.280],
    ["M9", 273.418, 429.280],
    ["M9", 273.418, 431.280],
    ["M9", 273.418, 433.280],
    ["M9", 273.418, 435.280],
    ["M9", 273.418, 437.280],
    ["M9", 273.418, 439.280],
    ["M9", 273.418, 441.280],
    ["M9", 273.418, 443.280],
]
