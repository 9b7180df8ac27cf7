Top laid out anew
=================

Three defects at the ports of release 1.3 (AR attributes that moved while
ARVALID waited, a request that missed a queued descriptor, and
``ring_out_valid`` cut by the ring reset) were mended in the RTL at 0a17851.
The scheduler's change alone touches the queue's entries, the table's replay
counts and four event registers, more than spare cells can take, so the top
of both grades was laid out anew from the sources, with release 1.2's
partitions under it. Every run below is in the working tree with ``build/``
linked to a cache folder that started empty; make rebuilt release 1.3 of both
grades first, and both partitions equal their release checksums byte for
byte (``make release-compare-grade``, 4 files each).

Runs
----

The first layouts (0a17851) built and routed clean in both grades, but the
project's own checks found four things that sign-off does not look at:

============================ ========================================== ============================================
finding                      first layout                               change
============================ ========================================== ============================================
mean clk arrival, 1.0 GHz    480.0 ps at SS, 268.4 ps at FF (498.5 and  the root delay step of the 1.1 GHz grade in
                             283.1 wanted, 10 ps allowed)               both grades (ae9e35d)
partition budgets, 1.0 GHz   ``u_group3/scan_in[11]`` 19.5 ps early at  40 ps of hold in hand on the partitions'
                             FF, ``u_group2/scan_out[0]`` needing 715.4 chain inputs, their chain-output ports
                             ps against 695                             25 ps tighter (ae9e35d)
pins, both grades            moved against releases 1.0 to 1.3          pins from ``flow/duranta_tle.pins.tcl``,
                             (``ring_clk`` x = 120.396 to 121.260 um,   written from release 1.3's DEF, and
                             the west groups by up to 7.9 um)           ``make pins-check`` (941b141)
mean clk arrival, 1.1 GHz    487.7 ps at SS after the pins' change      stronger SLVT buffers as root delay steps
                             (the smallest common step adds 19.7 ps)    (35b5c18): BUFx6f adds 10.0 ps
============================ ========================================== ============================================

The pins came out moved because the floorplan places them by the placed
logic, and the 1.1 GHz grade copies the 1.0 GHz grade's floorplan. The
integration tables showed it; ``make pins-check`` now reads the pins back
from the final DEF, passes on both layouts and on release 1.3's DEF, and
fails on a copy of that DEF with ``ring_clk`` moved to x = 121.260 um
(``pins: FAIL, 1 pins ... differ``). The root delay goes in after hold
repair and took about 12 ps of the 25 ps hold offset on the chain inputs at
FF (``u_group3/scan_in[11]`` still 10.9 ps early), so the offset is 40 ps.

Layouts of 35b5c18
------------------

=============================== ============================ ============================
figure                          1.0 GHz grade                1.1 GHz grade
=============================== ============================ ============================
synthesized cells               16,639 (5,223 flops)         16,777 (5,223 flops)
placed cells                    30,651 (spares 2,090)        34,743 (spares 2,134)
hold cells removed at the eco   702 of 2,103                 103 of 3,783
router violations               0                            0
flow, func setup at SS          +38.1 ps                     +22.7 ps
flow, hold at FF                +5.0 ps                      +8.3 ps
flat, func setup at SS          +38.2 ps                     +13.3 ps
flat, shift setup at SS         +71.2 ps                     +116.6 ps
flat, hold at FF (SS)           +9.8 ps (+18.2 ps)           +8.3 ps (+27.4 ps)
mean clk arrival, SS and FF     492.9 and 282.0 ps           497.2 and 285.1 ps
root delay cell                 BUFx4_ASAP7_75t_L            BUFx6f_ASAP7_75t_SL
partition budgets               every pin within             every pin within
top chains 0 to 7               643 or 644 flops             643 or 644 flops
SLVT share of the top           4.9%                         20.2%
power, full / idle / partial    178.95 mW, 2.4%, 28.1%       197.08 mW, 2.5%, 28.1%
=============================== ============================ ============================

Both grades also pass ``make check-levels`` (utilization 55.5% and 55.8%,
channels 10.8 um), ``make spares`` (every cell within 20.0 um of a cluster at
the top, 22.3 and 22.2 um in the partitions),
scan shift through all 13 and 61 chains, the scan setup proof, ``make
views-check`` and, for the 1.1 GHz grade, ``make lef-compare`` against the
1.0 GHz grade's abstracts (604 and 1,928 pins equal).

Sign-off
--------

The 1.0 GHz top's whole run with ``--record`` in the working tree (05:01 to
06:04, ``-j 13``), on the layout of 35b5c18 with the partitions signed off
on the current sources (below); the excerpt is
``runs/duranta_tle_signoff.txt``:

::

    SIGNOFF PASS duranta_tle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +39.9 ps (``scan_in[7]`` to ``u_fetch/land_data[193]``), hold at
FF +5.4 ps (``m_axi_rdata[441]`` to ``u_fetch/land_data[441]``), output setup
in the shift mode +73.0 ps (``rst_n`` to ``replay_ready``), IR 1.62% at 274.0
mW, DRC clean on 340 of 1,696 windows (and on another 340 with ``--seed 2``),
bench 16 of 16, lines 99.7% and branches 99.0%, mutants 26 of 30 and 20 of
20.

The 1.1 GHz top's whole run with ``--record`` followed (06:04 to 07:13,
``-j 14``); the excerpt is ``runs/duranta_tle_1100_signoff.txt``:

::

    SIGNOFF PASS duranta_tle_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +25.1 ps (``desc_valid`` to ``u_desc_queue/write_index[1]``;
release 1.3: +11.2 ps), hold at FF +8.4 ps (inside ``u_landing``), output
setup in the shift mode +128.0 ps (``rst_n`` to ``replay_ready``), IR 1.52%
at 301.1 mW, DRC clean on 340 of 1,696 windows, bench 16 of 16, lines 99.7%
and branches 99.0%, mutants 26 of 30 and 20 of 20.

What failed or went unchecked
-----------------------------

The first whole sign-off of the 1.0 GHz top (``--record``, 03:13 to 04:17,
layout of 35b5c18 with the bench of 0572d84) passed every check but one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tle_lane_group: build/eco1/signoff-part/report.json says PASS, but changed since: rtl/duranta_tle.v, rtl/tle_desc_queue.v, rtl/tle_scheduler.v, rtl/tle_top_regs.v
    SIGNOFF FAIL duranta_tle (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The partitions had been signed off on faee27e's sources, whose layouts,
views and constraints are the same files, but whose RTL and bench are not,
and the partition's report records them. Signed off again on the current
sources, the partition's bench did not build (bench, coverage, mutants,
gatesim, power and ir failed): it lists the top's RTL, whose revision
register reads tie cells that sign-off models only for the design's own
instances (``MODMISSING TIELOx1_ASAP7_75t_R``). With ``rtl/tle_tie.v`` and
a model of the two tie cells in the partition's bench (7bc7713) both
partitions passed (04:29 to 04:44 and 04:45 to 04:59, ``-j 13``):

::

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops' runs below followed. No release run from a fresh clone was made, and
DRC was drawn on the 1.0 GHz top in its sign-off runs and once more with
``--seed 2`` (``--only drc``, clean, 340 of 1,696 windows), and on the 1.1
GHz top in its sign-off run alone. The flow's hold at FF
on the 1.0 GHz top is +5.0 ps after the root delay, under its 10 ps repair
margin.
