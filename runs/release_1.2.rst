Release 1.2 run
===============

Release 1.2 is commit 5026355: ECO 1 on both grades' released layouts.
The release run cloned 5026355 into an empty folder and linked
``build/`` to an empty cache folder. For each grade, make then built the
released start from RTL to GDS (``make release-compare`` passed: the four
final netlists and DEFs equal ``runs/release_1.0.sha256`` or
``runs/release_1.1.sha256``), compared it again before the ECO read it,
ran the partition's ECO, its views, the top's ECO and the GDS, and then ran
``make eco1-signoff SIGNOFF_ARGS="--release -j 9"`` (``GRADE=1100`` for the
1.1 GHz grade): sign-off of the partition's ECO configuration, then of the
top's, both with the release bars (nothing may be open, and the main
figures must lie within 2% of ``runs/signoff.csv``), then every own check
on the ECO layouts (``make eco1-checks``). The 1.1 GHz grade's sign-off
started once the 1.0 GHz grade's top run had ended, while the 1.0 GHz
grade's own checks ran. A shell script, not part of the project, made these make calls. The
clone began at 05:48 UTC; the 1.0 GHz grade's layouts were built by 05:57
and the 1.1 GHz grade's by 06:23 (both ``make release-compare`` passed);
the 1.0 GHz grade's sign-off and checks ran from 05:57 to 08:06 (partition
PASS at 06:20, top PASS at 07:48), the 1.1 GHz grade's from 07:48 to
09:44 for its top's sign-off (partition PASS at 08:06, top PASS at 09:44), after which make ran the grade's own checks again and ended at 09:47.
Both grades' ``make eco1-signoff`` ended with ``eco1 signoff: 0 steps
failed``.

One step was added by hand. ``make eco1-check-lef-compare`` compares the
ECO's abstracts with release 1.0's views, but at 5026355 it did not build
those views, and a fresh clone holds only the starts' layouts. Before the
1.0 GHz grade's checks reached it, release 1.0's views were built in the
clone with the command that ``make lef-compare`` uses (``make GRADE=1000
BUILD=build tle_lane_group final-duranta_tle build/duranta_tle/final.gds
views``: two GDS merges and the views, nothing else rebuilt; the release
compare still passed). Commit ea73ab7, after the release commit, makes the
ECO's target run that command itself; it passed in the working tree for the
1.1 GHz grade.

The release clone's final netlists, DEFs, databases, timing views and
abstracts of all four ECO levels equal those of the working tree byte for
byte, and their GDS files differ only in the time stamps of their library
and cell records (compared record by record with the stamps zeroed).

The record that the release run compared with was written before, in the
working tree, on those layouts:

- 1.0 GHz partition: the ``--record`` run at a 710 ps budget on chains 8
  to 11; the budget became 715 ps before the release (its timing group then
  read setup +37.6 ps, against +42.6 ps recorded, within the 2% of the
  period that the record allows).
- 1.0 GHz top, 1.1 GHz partition and top: whole ``--record`` runs on the
  same layouts (``runs/*_eco1_signoff.txt``).

Verdicts
--------

::

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_1100_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``--release`` refused nothing. Each run's ``record`` check passed (20 of
20 figures within their bounds of ``runs/signoff.csv``), and ``frozen``
passed at both levels: the partitions with no change but the 352 spare
cells, the tops with their listed exceptions (1.0 GHz: 2,503 cells added,
378 removed; 1.1 GHz: 2,640 added, 820 removed; none resized or moved in
either). The pending list's one row (the 1.1 GHz grade's rerouted nets) is
the project's own and names no sign-off check.

Own checks
----------

``make eco1-checks`` of each grade on the release clone's ECO layouts, as
the last step of its ``make eco1-signoff``. The 1.1 GHz grade's checks
also ran once by a separate ``make GRADE=1100 eco1-checks`` in the clone
while its top's sign-off ran; the figures are the same.

============================== ============================== ==============================
check                          1.0 GHz grade                  1.1 GHz grade
============================== ============================== ==============================
flat timing                    pass: func SS setup +37.4,     pass: func SS setup +0.4,
                               hold +13.4; func FF setup      hold +21.2; func FF setup
                               +226.7, hold +9.8; shift SS    +165.8, hold +9.0; shift SS
                               setup +51.6 ps                 setup +114.9 ps
levels                         pass: utilization 52.4% /      pass: 52.1% / 55.8%; SLVT
                               55.5%; SLVT 0.1% / 7.5%;       3.5% / 18.4%; channels
                               channels 10.8 um               10.8 um
scan shift                     pass: 13 chains (2,127 bits),  pass: the same; 32 and 194
                               61 chains (17,633 bits); 32    spare flops left out
                               and 188 spare flops left out
power (estimates, TT)          pass: full 178.84 mW, idle     pass: full 196.91 mW, idle
                               4.31 mW (2.4%), partial 50.39  4.73 mW (2.4%), partial 55.20
                               mW (28.2%)                     mW (28.0%)
reset check                    pass from an unknown and three the same
                               random starts; fails, as it
                               must, with no reset and with a
                               one-cycle reset
floorplan and chain checks     pass at both levels; top       pass at both levels; the same
                               chains 0 to 7: 641 or 642      lengths
spare cells                    pass: 352 (1.37%), 22.3 um;    pass: 352 (1.39%), 22.2 um;
                               2,068 (6.22%), 20.1 um         2,134 (5.62%), 20.0 um
clock arrival, SS / FF         pass: 499.92 / 284.75 ps       pass: 505.16 / 286.72 ps
LEF compare with release 1.0   pass: 604 and 1,928 pins,      pass: the same
                               shapes and obstructions equal
views and views-check          pass: 7,460 port checks,       pass: 7,460 port checks,
                               within 0.86 ps                 within 1.42 ps
partition budgets              pass at every pin of every     pass at every pin of every
                               copy (0.4 ps least, chains 1   copy
                               to 7)
scan setup proof               pass at both levels; finds a   pass at both levels; finds a
                               difference with scan_en free   difference with scan_en free
result                         ``eco1 checks: 0 failed``      ``eco1 checks: 0 failed``
============================== ============================== ==============================


DRC draws
---------

Sign-off's deck checks a sample of the windows in each draw. The default
draw of each ECO level is the release run's; seeds 2 and 3 ran with
``--only drc --seed N`` in the working tree on layouts equal to the release
run's (GDS equal but for time stamps):

================== ========= ======== =============================== ==========================
level              grade     draw     run                             result
================== ========= ======== =============================== ==========================
tle_lane_group     1.0 GHz   default  release run                     pass, 36 of 144 windows
tle_lane_group     1.0 GHz   seed 2   ``--only drc --seed 2``         pass, 36 of 144 windows
tle_lane_group     1.0 GHz   seed 3   ``--only drc --seed 3``         pass, 36 of 144 windows
duranta_tle        1.0 GHz   default  release run                     pass, 340 of 1,696 windows
duranta_tle        1.0 GHz   seed 2   ``--only drc --seed 2``         pass, 340 of 1,696 windows
duranta_tle        1.0 GHz   seed 3   ``--only drc --seed 3``         pass, 340 of 1,696 windows
tle_lane_group     1.1 GHz   default  release run                     pass, 36 of 144 windows
tle_lane_group     1.1 GHz   seed 2   ``--only drc --seed 2``         pass, 36 of 144 windows
tle_lane_group     1.1 GHz   seed 3   ``--only drc --seed 3``         pass, 36 of 144 windows
duranta_tle        1.1 GHz   default  release run                     pass, 340 of 1,696 windows
duranta_tle        1.1 GHz   seed 2   ``--only drc --seed 2``         pass, 340 of 1,696 windows
duranta_tle        1.1 GHz   seed 3   ``--only drc --seed 3``         pass, 340 of 1,696 windows
================== ========= ======== =============================== ==========================


CI
--

CI (``.ci/run``, which calls ``make ci``) ran on a fresh clone of 5026355
with no ``HOME`` set, at the lowest priority beside the release run: 9
passed, 0 failed, in 2,225 s (37 minutes).

Not run or open
---------------

The mutant proofs (``make mutant-proofs``) are not part of the run. The
open items of release 1.2 are in the README.
