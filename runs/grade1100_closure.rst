1.1 GHz grade: closing timing
=============================

Eight layout runs of both levels (``make GRADE=1100 tle_lane_group
final-duranta_tle``, about five minutes each) took the grade from the
baseline of runs/grade1100_baseline.rst to no failing endpoint. Each run was
judged with ``make timing-classes GRADE=1100`` (partition alone, top with the
partition's views, flat top; SS and FF; both modes) and ``make
clock-arrival GRADE=1100``. Slack in ps, worst of the functional mode; hold
at FF unless marked.

====  ===========================================  =========  ============  ============  =============  ==============
run   change                                       partition  top           flat          top hold FF    arrival SS/FF
====  ===========================================  =========  ============  ============  =============  ==============
base  release 1.0 layouts timed at 909 ps          +27.4      -64.3 (142)   -69.8 (121)   +10.4          498.5 / 283.1
1     flow at 909 ps, 1.0 settings                 +80.5      -65.1 (42)    -68.7 (43)    +6.4           469.9 / 266.2
3     partition budgets, hold padding, root delay  +0.5       -7.0 (5)      -3.5 (4)      +10.1          501.7 / 282.3
4     chain inputs' minimum back to 0              +2.5       -24.2 (7)     -19.6 (5)     +10.0          --
5     flat reference offset 65 -> 10 ps            +2.2       -3.0 (1)      -4.3 (1)      +10.1          499.2 / 281.0
6     chain inputs 760 / +40 ps                    +1.2       +14.1         +18.5         +10.3          499.2 / 281.9
7     release 1.0 pins, grid                       +6.6       +19.0         +31.1         +4.3           500.7 / 284.3
8     12 ps hold offset on functional inputs       +6.6       +21.2         +23.7         +10.1          500.3 / 283.2
====  ===========================================  =========  ============  ============  =============  ==============

Figures in brackets count failing endpoints. Run 2 set the chain inputs'
budget on ``test_mode`` and ``scan_en`` too, which the flow leaves free, and
was discarded (partition -140 ps).

Cause and fix by class
----------------------

Inputs (AXI4, descriptor). At 909 ps an input keeps 379 ps inside the block,
and the capture register's early arrival lies some 80 ps before the
reference register's late one at SS. Every input also needs about 50 ps of
hold delay at FF for the same reason (derates split the early and late
clock by some 30 ps at FF, plus 8 ps of uncertainty). The 1.0 flow, repaired
at 1000 ps, put that padding on shared trunks (``m_axi_arready`` passed two
HB1xp67 cells, 93 ps at SS). Repairing at 909 ps moved the padding off the
critical branches, and AXI4 closed in run 1. ``desc_valid`` closed with the
repair's longer rounds (run 5).

Chain inputs and outputs of the partitions. The partition's 1.0 budgets
(500 ps in, 500 ps out) let it pad ``scan_in`` by 230 ps at SS, 54 ps more
than hold at FF needed, and its scan outputs took 441 ps from its clk pin.
``make partition-budgets`` read the top's side on run 1: chain inputs up to
655 ps late, outputs needed 723 ps ahead of the next edge. Budgets of 680
and 745 ps (run 3) with a minimum of -40 ps for the early short routes of
groups 2 and 3 left the partition no window (hold -26.9 ps at FF), and a
minimum of 0 (run 4) left the long routes of groups 0 and 1 padded inside
the partition as well. Run 6 gives chain inputs a minimum of +40 ps: the
partition needs no hold cells there, and the top pads its short routes to
the south groups, where it has the slack. The same minimum went into the
shift constraints after run 6's partition read -37.7 ps of hold in shift
mode there. Hold repair in the partition now pads only ends that miss.

Flat reference. The 1.0 flow kept 65 ps in hand on the top's own scan ports
for flat timing, whose reference register (the mean of both levels) lay
65 ps before the top's at SS. On the grade it lies 6 to 10 ps before at SS
and about 2 ps after at FF, so the 65 ps padded ``scan_in[5]`` with five
hold buffers (200 ps at SS). Run 5 sets 10 ps. Run 7 then read flat hold at
SS 2.1 ps short on ``m_axi_rvalid`` into ``u_landing/ram_enable``, and run 8
keeps 12 ps in hand on the hold of the functional inputs.

Mean clock arrival. With the repair swapping clock gates to SLVT, the
routed tree came out 28.6 ps early at SS and 16.9 ps at FF on run 1 (the
check failed there). The last ECO now times one, two or three buffers of
three threshold voltages at the root and keeps the set nearest both
targets; run 8 took one BUFx4_ASAP7_75t_L (479.0 to 500.8 ps at SS, 270.0
to 283.3 ps at FF). A delay at the root moves every register, SRAM and
partition alike, so no path inside the block changes.

Pins. Runs 1 to 6 let the pin placer place the pins on the grade's netlist,
and ``make lef-compare`` found 586 of the partition's 602 signal pins moved
against release 1.0. From run 7 both levels take release 1.0's positions
from its floorplan DEF, and the partition's abstract equals release 1.0's.

What was not run here: sign-off, which judged the run 8 layout afterwards
(runs/grade1100_signoff.rst), and DRC, LVS and IR of these runs.
