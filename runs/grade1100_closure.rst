1.1 GHz grade: closing timing
=============================

Twenty-two layout runs of both levels (``make GRADE=1100 tle_lane_group
final-duranta_tle``, five to seven minutes each) took the grade from the
baseline of the record 1.1 GHz grade: release 1.0 layouts timed at 909 ps
to the layout that was signed off.
Runs 1 to 8 closed timing; runs 9 to 16 set the partition's budgets from the
top again after the review of the grade's changes (doc/design_review.rst);
runs 17 to 22 closed what the first sign-off of the partition and the runs
in between found. Each run was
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
9     budgets from each copy's mean in place       -22.4      --            --            --             --
10    chain inputs 760 / +25 ps                    hold -6.6  --            --            --             --
11    770 / +35 ps, top pads groups 0 and 1        hold -8.3  +8.5          --            +9.1           504.3 / 279.6
13    760 / +40 ps, top pads every group, SLVT     +9.0       +7.2          +10.6         +10.1          504.7 / 287.1
14    hold cells kept from later swaps             +9.0       -16.6 (10)    (8)           --             502.6 / 286.1
15    765 / +40 ps, top pads groups 0 to 2         +3.0       +5.2          +12.4         +9.6           491.3 / 276.2
16    the top pads to the views' need alone        +3.0       +10.0         +20.1         +10.1          491.4 / 276.4
17    partition M5 straps over the east columns    +1.7       shift -3.8    shift -13.1   +10.1          498.8 / 281.7
18    rst_n to the outputs held to 1850 ps         +1.7       -1.2 (1)      -10.3 (3)     +10.1          498.4 / 281.5
19    8 ps input hold offset, 30 ps ECO margin     +1.7       +6.3          -2.3 (2)      +10.2          499.0 / 281.9
20    hold repair in SLVT buffers                  +1.7       +26.2         +16.8         +10.1          499.0 / 281.8
21    chain inputs 760 / +45 ps                    +5.2       not routed    --            --             --
22    top M7 band over the spine alone             +5.2       +27.6         +15.9         +8.9           499.9 / 282.8
====  ===========================================  =========  ============  ============  =============  ==============

Figures in brackets count failing endpoints. Run 21's top did not route
(161 violations left). Run 2 set the chain inputs'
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

Budgets of the partition in place
---------------------------------

The review of run 8 found that the partition's budgets had been read off an
early top and counted from the partition's mean register arrival alone,
which lies some 29 ps after the copies' mean in place at SS (the
partition's constraints drive clk through a BUFx4, the top through its
trunk). ``make partition-budgets`` now takes each copy's mean from a flat
session and holds every pin of every copy to the partition's constraints.
On run 8 it failed at 27 pins; release 1.0's layout, for comparison, has
1,123 pins outside its budgets.

Runs 9 to 16 tried to make the budgets hold in place. The partition timed
alone sees a chain input's minimum and maximum at the same corner, and with
the derates on its reference and capture registers a chain input can span
about 725 ps there without hold cells (runs 9 to 11 missed hold or setup at
SS by 6 to 22 ps with wider windows). In place the four copies span more:
group 3's late clock and short padded routes bring its chain inputs up to
771 ps late at SS, group 0's long routes as little as 20 to 31 ps after its
mean at FF. A minimum per corner (run 12) cannot be given to the flow, which
repairs both corners in one session, and the top's kit delay cells are as
slow at SS against FF in SLVT as in RVT (2.3 times), so padding the early
groups only moved the miss to the late ones (runs 13 to 15). From run 16
on the top pads only what the partition's views need.

On the signed-off layout (run 22, chain inputs at 760 / +45 ps), ``make
partition-budgets`` finds 191 pins of the four copies outside the budgets:
chain inputs from 24.6 ps after group 0's mean at FF to 766.5 ps at SS
(budget 45 to 760), chain outputs needed 761.1 ps ahead (budget 755), and
the hold of the edge outputs, which the top needs up to 11.7 ps after the
mean at FF (budget 10), which accounts for most of the count. Each of
these paths is timed in place by the top's sign-off with the partition's
views and by flat timing, which pass (record 1.1 GHz grade: sign-off).
This stays open.

First sign-off and after
------------------------

The partition's first sign-off (run 16) failed its IR check: 0.614% on VDD
at ``output2352`` (118.5, 27.3) um, over the grade's 0.6%. The drop rose
from about 2 mV in the west to 4.3 mV at the east edge, where the array
edge's output buffers and skew registers switch every cycle at full load
and the last M5 strap pair stands 4 um inside the edge. Seven extra M5
strap pairs halfway between the core's over x = 84 to 118.5 um (run 17)
took it to 0.336%.

Run 17's top then missed the shift mode by 3.8 ps on ``rst_n`` to
``replay_ready``, a path through the reset synchronizers' bypass that only
the shift mode has and that the functional 2 ns reset bound did not hold.
The flow now bounds ``rst_n`` to every output to 1850 ps (run 18). The
functional inputs then missed by a few ps on ``m_axi_rvalid``, behind one
RVT hold buffer of 39.6 ps at SS. Hold repair at the top now pads with SLVT
buffers alone (run 20), whose SS delay is about 1.6 times their FF delay,
against 2.1 for BUFx2_ASAP7_75t_R and 2.3 for the kit's delay cells in any
threshold voltage: the top's setup at SS rose from +6.3 to +26.2 ps for
about 1,500 more cells.

Run 20's partition missed hold at SS by 0.78 ps in sign-off on a chain
input (``scan_in[0]``), with 1.3 ps of setup on the same path: its window
of 765 / +40 ps was about 5 ps wider than it can take. Run 21 sets 760 /
+45 ps, which the partition's sign-off passed. The top of run 21 did not
route: the extra M7 straps over the landing SRAMs' east side crowded their
pin channel (161 violations, all at x = 90 to 120, y = 390 to 410 um).
Run 22 keeps the extra straps over the spine strip alone, as the plan has
them, which routed clean with the same IR at the floorplan (1.77% and
1.76%, record 1.1 GHz grade: the top's grid).

What was not run here: sign-off of the other runs, whose records are
in the record 1.1 GHz grade: sign-off for runs 16, 20 and 22, and DRC, LVS and IR of
the runs in between.
