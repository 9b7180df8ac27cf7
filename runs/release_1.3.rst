Release 1.3 run
===============

Release 1.3 is commit ea9bad6. The run used one fresh clone of main in
``/work/rel13`` with ``build/`` linked to an empty cache folder, in two
parts. Logs of the run are in the cache folder beside the clone; this
record quotes them.

First part: the clone was made at 0047fa8 (11:25). For each grade make
rebuilt release 1.2 from RTL to GDS, the partition's views included (1.0
GHz grade done 11:37, 1.1 GHz grade 12:00). ``make release-compare``
passed for releases 1.0, 1.1 and 1.2 of both grades: 16 files byte for
byte. Then each grade's partition signed off with its release 1.2
configuration and ``--release`` (make ``eco1-signoff-tle_lane_group``,
``-j 8``), one after the other:

::

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Second part: the clone was moved forward to 64f5117 (12:49) and, after the
testbench patch landed, to ea9bad6 (13:23). The files changed between
0047fa8 and ea9bad6 are ECO 2's sources, flow, configurations and
documents (20 files, none of release 1.2's); release
1.2's files did not change, and ``make release-compare-grade`` passed again
for each grade before its ECO 2 (8 files each). A disk that filled up at
12:56 stopped the first ECO 2 build of the 1.0 GHz grade while it wrote the
routed scratch DEF; space was freed and the build ran again from its start.
Both grades' ECO 2 tops (13:04 and 13:07) equal the working tree's byte for
byte in their netlists, DEFs and the patched RTL's synthesis, and in their
SPEF but for its date line.

The 1.0 GHz top then signed off with ``--release`` from make (``make
eco2-signoff-duranta_tle SIGNOFF_ARGS="--release -j 10"``, 13:23 to 14:55):

::

    SIGNOFF FAIL duranta_tle_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults
    ERROR record: runs/signoff.csv has no row for duranta_tle_eco2: run once with --record, and commit it

Every other check passed: lock, design, bench (16 of 16), coverage, mutants,
gatesim (24 of 24), size, equiv, rtl, structure, crossings (10 of 10), frozen
(17 of 17: 0 cells added, removed, resized or moved, 6 nets rerouted),
placement, macros, grid, routing, power, ir, drc (0 violations), lvs,
corners, parasitics, slack (42 of 42), clocks, electrical, sdc, constrained,
exceptions, levels and goals. Its figures: setup at SS +31.1 ps (func) and
+40.0 ps (shift), hold at FF +10.2 ps, IR drop 1.62% at 273.9 mW, mean clock
arrival 499.97 ps (SS) and 284.71 ps (FF), 32,305 placed cells.

A configuration that is new has no row in the record, and sign-off compares
a release with the record, which must be written in a run of its own first.
That run was not made ahead of the release run. The 1.1 GHz top's release
sign-off was therefore stopped before it started, and asked with
``--release --record`` it was refused (``CI and releases compare figures
with the record; write it in a run of its own``).

The testbench patch of ea9bad6 fails two races of the errors run at 0.909
ns (it passes at 1.0 ns), which the 1.1 GHz top's bench would have met;
fe864b6 fixes it. The clone moved to 39323c2 at 14:36, and the 1.0 GHz
top's function checks ran again on the fixed testbench (``--only
design,bench,coverage,mutants,gatesim``): 5 passed. The 1.0 GHz grade's own
checks (``make eco2-checks``) ran in the clone after its sign-off and ended
with ``eco2 checks: 0 failed``, with the working tree's figures (flat +37.4
/ +13.5 / FF +9.8 ps, scan shift 13 and 61 chains, idle 2.4%, partial 28.2%
of 178.84 mW, clock arrival 499.94 and 284.76 ps, LEF compare 604 and 1,928
pins, partition budgets at every pin, scan setup proof, spares with the
unlisted case failing as it must, 0 other nets rerouted, parking check
passing and failing on mutant 15). The 1.1 GHz grade's own checks ran in the
clone from 15:21 to 15:37 and ended with ``eco2 checks: 0 failed`` (flat
+8.5 / +21.2 / FF +9.0 ps, scan shift 13 and 61 chains, idle 2.4%, partial
28.0% of 196.91 mW, clock arrival 505.16 and 286.72 ps, LEF compare,
views check, partition budgets at every pin, scan setup proof, spares with
2 used and 2,132 left, 0 of 37,639 other nets rerouted, layers V1 to M5,
parking check passing and failing on mutant 15).

DRC, besides the 1.0 GHz top's draw in its release sign-off: the draw of
seed 2 on both ECO 2 tops (``--only drc --seed 2`` in the working tree on
equal layouts) found no violation on 340 of 1,696 windows each, and so did the draws of
seed 3 (ended 17:40).

The 1.1 GHz top's record run then ran in the working tree (14:58 to 16:24):
``SIGNOFF PASS duranta_tle_1100_eco2: 30 passed; not applicable: antenna,
rebuilt, faults, record``, and its row of ``runs/signoff.csv`` was committed.
The 1.0 GHz top's record run followed it (16:31 to 18:04): ``SIGNOFF PASS
duranta_tle_eco2: 30 passed; not applicable: antenna, rebuilt, faults,
record``, and its row was committed.

Left of the release run: both tops' sign-off with ``--release`` in this
clone.
