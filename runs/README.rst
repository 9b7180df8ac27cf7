Layout runs
===========

These are the runs of the lane-group partition that decided something about
its back end, at ``LAYOUTS`` = 8 and from the same placement (24,175
instances). Slack is the flow's own on the last wires of the run, in ps,
setup at SS and hold at FF. Hold cells are those that hold repair placed at
the clock tree stage. Area is the core's utilization by cells, taps and
SRAMs. Each run has a short record, and ``tle_lane_group.png`` shows the
routed partition.

=============== ============ ====== === ===== ===== ======== === ===== ===============
run             stage        setup  TNS hold  hold  overflow DRC area  record
                reached                       cells
=============== ============ ====== === ===== ===== ======== === ===== ===============
SRAMs on a leaf clock tree   +84.6  0   +10.0 2,955 not run  --  53.2% `SRAM clocks`_
SRAMs on trunk  global route +76.1  0   +10.3 1,865 0        --  52.7% `SRAM clocks`_
chains by leaf  final        +114.1 0   +10.0 726   0        0   52.0% `Scan order`_
port buffers    final        +93.8  0   +12.1 450   0        0   52.1% `Sign-off`_
=============== ============ ====== === ===== ===== ======== === ===== ===============

The last row is the layout that sign-off judged.

.. _SRAM clocks: sram_clocks.rst
.. _Scan order: scan_order.rst
.. _Sign-off: signoff.rst

Checks
------

The scan shift, power and full-load data checks ran on layout files that were
not yet committed, named here by the first 8 hex digits of their SHA-256 and
by the commit that the tree stood at. Powers are estimates at the typical
corner.

================ ============================ ============================================ =======================
check            netlists (commit)            result                                       record
================ ============================ ============================================ =======================
scan shift       partition ``placed.v``       13 chains: 12 on ``clk`` of 499 or 500       --
                 21c1dfdf (fe98f7e),          flops, 1 on ``ring_clk`` of 40; every
                 ``final.v`` d1225461         pattern out after exactly its chain's length
                 (7975c7f)
scan shift       top ``placed.v`` 5f7b72a0    61 chains: top's 8 on ``clk`` of 637 or 638  --
                 with partition 21c1dfdf      and 1 on ``ring_clk`` of 57, 52 through the
                 (fe98f7e)                    groups; every pattern out on time
power            top ``placed.v`` 6f2e44d7,   full 157.7 mW, idle 2.28 mW (1.4%),          `Power`_
                 partition ``placed.v``       partial 43.7 mW (27.7%)
                 23fa3eb3 (7975c7f)
power            top ``placed.v`` 5f7b72a0,   full 173.2 mW, idle 2.35 mW (1.4%),          `Power`_
                 partition ``final.v``        partial 47.7 mW (27.5%)
                 f8ba0587 and SPEF (9ba61d5)
scan shift       top ``final.v`` cadcda2c     61 chains as above, after the ECO step;      --
                 with partition ``final.v``   every pattern out on time
                 746e1f06 (701a6d9)
power            top ``final.v`` cadcda2c,    full 179.9 mW, idle 4.28 mW (2.4%),          `Power`_
                 partition ``final.v``, both  partial 50.8 mW (28.2%)
                 with SPEF (701a6d9)
scan shift       both levels' ``final.v``     61 top and 13 partition chains as above;     `Release`_
                 of the clean run (a6ab52d)   every pattern out on time
power            both levels' ``final.v``     full 179.1 mW, idle 4.29 mW (2.4%),          `Release`_
                 and SPEF of the clean run    partial 50.5 mW (28.2%); hold cells 0.087
                 (a6ab52d)                    mW at full load
full-load data   as the first power row       checker pattern best, 199.5 pF per cycle;    `Full-load data`_
                                              the search's best 199.0
================ ============================ ============================================ =======================

.. _Power: power_placed.rst
.. _Full-load data: wsa_search.rst
.. _Release: release.rst

Top level
---------

The runs of the top ``duranta_tle``, each against the partition's routed
views. Slack is flat timing's (``make flat-timing``) in ps, setup in the
functional mode at SS and hold at FF. IR is the floorplan run's drop at 1.25
times the estimated full load, VDD with pad feeds. ``duranta_tle.png`` shows
the last layout.

========================= ============ ====== ======= ===== ======== === ===== ======= ==================
run                       stage        setup  TNS     hold  overflow DRC area  IR      record
                          reached
========================= ============ ====== ======= ===== ======== === ===== ======= ==================
mesh 1.6 um at 25 um      floorplan    --     --      --    --       --  --    5.98%   `Top IR`_
mesh 2.0 um at 10 um,     placement    --     --      --    --       --  54.5% 2.10%   `Top IR`_
M7 at 5.4 um
scan inputs cut           final        -696.6 -49,269 --    0        0   55.3% --      `Top layout`_
margin 100, resets 1.9 ns final        -88.6  -938    +9.9  0        0   55.5% --      `Top layout`_
test_mode free, resets    final        -186.6 -3,107  +7.4  0        0   55.4% 2.10%   `Top layout`_
1.7 ns
port buffers, no dead     final        -150.7 -2,872  +10.0 0        0   55.6% 2.10%   `Top layout`_
reset bound
SRAM clock buffers,       final        -86.6  -847    +11.4 0        0   55.5% 2.10%   `Top layout`_
next partition views
signed-off partition      final        -72.4  -1,904  +9.0  0        0   55.4% 2.02%   `Top layout`_
views
mesh 2.0 um at 6.25 um,   final        +35.5  0       +9.8  0        8   55.5% 1.02%   `Top closure`_
south scan ports, ECO
sliver vias removed       final        +6.7   0       +9.8  0        0   55.5% 1.02%   `Top closure`_
hold: no padding of ends  final        +1.4   0       +9.8  0        --  55.3% --      `Top hold`_
that meet the margin (A)
A, tighter top scan_out   final        +24.0  0       +9.8  0        --  55.3% --      `Top hold`_
budget in the flow (B)
B, top scan_in minimum    final        +21.2  0       +9.8  0        0   55.3% --      `Top hold`_
in the flow (C)
========================= ============ ====== ======= ===== ======== === ===== ======= ==================

The DRC column counts sign-off's markers in its sampled windows. The row
"sliver vias removed" is the layout that passed the whole sign-off at commit
701a6d9. Run C is the layout of the clean run at a6ab52d, which rebuilt it
byte for byte (final netlist and DEF) from an empty build folder. In run B
flat hold at SS was -0.02 ps, which run C closed.

.. _Top hold: duranta_tle_hold.rst

.. _Top IR: top_floorplan_ir.rst
.. _Top closure: duranta_tle_closure.rst
.. _Top layout: duranta_tle_layout.rst

1.1 GHz grade
-------------

Runs of both levels of the 1.1 GHz grade (``make GRADE=1100``), judged with
``make timing-classes``: slack in ps of the functional mode, setup at SS
and hold at FF, for the partition alone, the top with the partition's views
and flat. Every run routed without overflow, and clean except run 21. Area
is the top's utilization. The records are 1.1 GHz grade: release 1.0
layouts timed at 909 ps (base), 1.1 GHz grade: closing timing (runs 1 to
22), 1.1 GHz grade: the top's grid, 1.1 GHz grade: sign-off (run 22) and
1.1 GHz grade: chain crossings, correlation and hold cells (runs 23 to 26).

==== ======================================= ============ ===== ===== ====== ===== ===== ============
run  change                                  stage        part. top   top    flat  flat  area
                                                          setup setup hold   setup hold
==== ======================================= ============ ===== ===== ====== ===== ===== ============
base release 1.0 layouts at 909 ps           final        +27.4 -64.3 +10.4  -69.8 +9.8  55.3%
1    flow at 909 ps                          final        +80.5 -65.1 +6.4   -68.7 --    55.3%
8    pins, budgets, root delay, grid         final        +6.6  +21.2 +10.1  +23.7 +9.1  55.4%
16   budgets from each copy in place         final        +3.0  +10.0 +10.1  +20.1 +7.5  55.4%
20   hold repair in SLVT buffers             final        +1.7  +26.2 +10.1  +16.8 +6.6  55.6%
21   chain inputs 760 / +45 ps; router left  route        +5.2  --    --     --    --    --
     161 violations
22   M7 band over the spine alone            sign-off     +5.2  +27.6 +8.9   +15.9 +8.3  55.7%
23   functional setup off the chain inputs,  partition    -9.3  --    --     --    --    --
     chain outputs 770 ps
24   chain tails on early leaves             partition    -15.9 --    --     --    --    --
25   chain outputs 755 ps, top offset 15 ps, final        +10.6 +28.2 +10.2  --    --    55.6%
     via resistance, spare hold cells out
26   budgets from run 25, extraction from    sign-off     +14.2 +17.9 +9.6   +14.7 +9.0  55.6%
     the DEF at the top
rel  release run of 17f8d04, run 26's      sign-off     +37.0 +17.6 +9.6   +14.7 +9.0  55.6%
     layout from a fresh clone
==== ======================================= ============ ===== ===== ====== ===== ===== ============

Runs 23 to 26 are in the record 1.1 GHz grade: chain crossings,
correlation and hold cells. The row ``rel`` gives sign-off's own readings
of the release run (record Release 1.1 run, ``runs/release_1.1.rst``),
where the rows above give the flow's. From run 25 the flow's figures come from
extraction with via resistance, and from run 26 the top's last extraction
is OpenROAD's, as sign-off's is.

ECO 1 (release 1.2)
-------------------

The ECO runs of both grades' tops on their released layouts, in the working
tree; the record is ECO 1 (``runs/eco1.rst``). Slack is the flow's, on wires
extracted from the DEF in OpenROAD with the vias' resistance, in ps: the
top's setup at SS and hold at FF, and flat setup at SS. Rerouted is the
share of the start's nets that the router changed beyond the ECO's own.

===== ===================================== ====== ===== ===== ====== ========= ===============
grade change                                stage  top   top   flat   rerouted  hold cells
                                                   setup hold  setup            (top)
===== ===================================== ====== ===== ===== ====== ========= ===============
1.0   cones, chains, spares, repair on the  final  +19.9 +10.2 --     0.91%     --
      layout tool's extraction
1.0   repair on OpenROAD's extraction,      final  +19.9 +10.2 +19.9  0.93%     --
      spare hold chains out, trim
1.1   the same                              final  +11.0 +10.1 -1.7   1.31%     --
1.0   hold chains into partitions kept,     final  +31.5 +10.2 --     0.91%     --
      new flops' setup 50 ps tighter
1.1   the same                              final  +4.8  -5.6  --     1.14%     --
1.0   25 ps tighter, hold cells kept in a   final  +21.7 +10.2 +37.4  0.93%     972 (80.4 um2)
      second setup round (501b2d6)
1.1   the same (501b2d6)                    final  +13.0 +10.1 +0.4   1.05%     3,380 (305.8 um2)
===== ===================================== ====== ===== ===== ====== ========= ===============

The last two rows' layouts (with the new instances' names corrected in
f8b18e8) are release 1.2's: the release run of 5026355 rebuilt them byte
for byte in a fresh clone and signed them off (record Release 1.2 run,
``runs/release_1.2.rst``).

ECO 2 (release 1.3)
-------------------

Both grades' tops in metal alone, on release 1.2's layouts; the record is
ECO 2 (``runs/eco2.rst``). Slack is the flow's, on wires extracted as
sign-off extracts, setup at SS and hold at FF in ps; nets are the other nets
rerouted.

===== ======================================= ======== ============= ===== ==== ==============
grade run                                     routing  setup         hold  nets layers changed
===== ======================================= ======== ============= ===== ==== ==============
1.0   start (release 1.2)                     -        +31.5         +10.2 -    -
1.0   first flow version, in place            M2 to M7 +31.4         +10.2 1    V1 to M6
1.0   scratch session (ce9fe0a)               M2 to M4 +31.4         +10.2 0    V1 to M4
1.1   start (release 1.2)                     -        +3.5          +10.2 -    -
1.1   four candidate taps, first flow version M2 to M7 -1.0 to +10.6 +10.2 1    V1 to M7
1.1   scratch session, port tap (ce9fe0a)     M2 to M5 +11.6         +10.2 0    V1 to M5
===== ======================================= ======== ============= ===== ==== ==============

The scratch-session layouts are unchanged since ce9fe0a; the release run's
clone rebuilt them byte for byte (record Release 1.3 run,
``runs/release_1.3.rst``).

Top laid out anew
-----------------

Both grades' tops from release 1.3's sources with the three port repairs,
on release 1.2's partitions; the record is Top laid out anew
(``runs/top_relayout.rst``). Slack is the flow's final reading with
``scan_en`` at 0, setup at SS and hold at FF in ps; arrival is ``make
clock-arrival``'s at SS and FF.

===== ========================================== ===== ===== ============= ================================
grade run                                        setup hold  arrival       what failed
===== ========================================== ===== ===== ============= ================================
1.0   first layout (0a17851)                     +29.0 +7.4  480.0, 269.1  arrival, partition budgets, pins
1.0   root delay, budget offsets (ae9e35d)       +31.3 +7.8  498.3, 281.7  partition budgets (2 outputs),
                                                                           pins
1.0   pins from the list (941b141)               +38.1 +5.0  492.9, 282.0  none
1.1   first layout (0a17851)                     +41.6 +9.4  500.1, 281.9  pins
1.1   pins from the list (941b141)               +23.2 +8.3  487.7, 278.0  arrival
1.1   stronger root delay steps (35b5c18)        +22.7 +8.3  497.2, 285.1  none
===== ========================================== ===== ===== ============= ================================

Sign-off from a clean checkout
------------------------------

``make signoff`` on fresh clones, each with ``build/`` linked to an empty
folder; the record is Sign-off from a clean checkout
(``runs/clean_signoff.rst``).

===== ============================================= ============================================
grade run                                           result
===== ============================================= ============================================
1.0   ``make signoff``, clone of da097a4            both levels SIGNOFF PASS (30 passed each),
                                                    17 own checks pass, exit status 0, 112 min
1.1   each own check alone, clone of da097a4        18 own checks pass
1.1   ``make GRADE=1100 signoff`` on that build,    both levels SIGNOFF PASS (30 passed each),
      at d8c9d2b                                    18 own checks pass, exit status 0, 130 min
===== ============================================= ============================================

RTL freeze
----------

The RTL was frozen at commit 043b52a, after the scheduler's table writes were
made readable alike by synthesis and by the mutation check. Every run above
from then on used that RTL, with ECO 1's and ECO 2's patches for releases 1.2
and 1.3. The port repairs of 0a17851 are the one change since, each named in
its commit with the failing test that shows it.
