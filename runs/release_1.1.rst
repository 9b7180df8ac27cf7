Release 1.1 run
===============

Release 1.1 is commit 17f8d04. It holds both speed grades. Each grade's
release run cloned 17f8d04 into an empty folder, linked ``build/`` to an
empty cache folder, and ran ``make signoff SIGNOFF_ARGS=--release`` (the
1.1 GHz grade with ``GRADE=1100``), then ``make views`` and ``make
views-check``. Make built both levels from RTL to GDS, ran sign-off on each
level with ``--release`` (nothing may be open, and the main figures must lie
within 2% of ``runs/signoff.csv``), and then the grade's own checks on the
same layouts. The two clones built side by side, each on its own cores;
their sign-off runs went one after the other. The 1.1 GHz grade's clone
was built first with ``make GRADE=1100 tle_lane_group final-duranta_tle``
and its GDS, and its ``make signoff`` then found every layout file up to
date. The 1.0 GHz grade's run took 1 hour 58 minutes
(17:25 to 19:23, its builds about 5 minutes); its views and their check a
few minutes more. The 1.1 GHz grade's sign-off started at 19:16, while the
1.0 GHz grade's top run was in its last check (routing), so that the
release could land that day; the two runs overlapped there for about
seven minutes.

The record that the release runs compared with was written before, in the
working tree, on layouts equal to the release runs' final netlists and DEFs
byte for byte (the GDS files differ in their time stamps):

- 1.1 GHz grade, partition: the figures of the ``--record`` run of run 26's
  layout; a whole run in the working tree at 4f2dd8d read them again
  (``SIGNOFF PASS tle_lane_group_1100: 29 passed``, record 20 of 20 within
  2%).
- 1.1 GHz grade, top: a run with ``--record`` of every check but ``drc`` and
  ``levels`` (the partition's whole run was not yet there), which failed
  ``crossings``, ``power``, ``ir`` and ``lvs``; then a run with ``--record
  --only power,ir,crossings,lvs,levels,record`` after the partition's whole
  run, the top's GDS and the crossing entry below, which passed all five.
  ``power`` and ``ir`` had stopped for want of the partition's sign-off
  report, and ``lvs`` for want of the top's GDS, which ``make
  final-duranta_tle`` does not write. ``crossings`` found 48 crossings with
  no entry, from the top's ``scan_in`` ports to the partitions' chain inputs
  ``u_group*.scan_in``: the functional mode's setup exception on these ports
  (``make scan-setup-proof``) makes them asynchronous inputs in sign-off's
  crossing search. They are now listed as one crossing of scheme ``other``,
  with that reason, in the functional mode only.
- 1.0 GHz grade: release 1.0's record, since its layouts are release 1.0's
  byte for byte.

Verdicts
--------

::

    SIGNOFF PASS tle_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tle_lane_group_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

Each grade's own checks on its release layouts. For the 1.1 GHz grade they
also ran once in the release clone by separate make calls while its top's
sign-off ran (one ``make GRADE=1100 <check>`` after another, with ``views-check``
last); the figures are the same. ``make signoff`` then ran them all after the two
sign-off runs and ended with ``signoff: 0 steps failed`` at 21:25.

========================= ====================================== ======================================
check                     1.0 GHz grade                          1.1 GHz grade
========================= ====================================== ======================================
flat timing               func SS setup +21.2 ps, hold +5.1 ps;  func SS setup +14.7 ps, hold +25.4 ps;
                          func FF setup +236.0 ps, hold +9.8 ps; func FF setup +167.2 ps, hold +9.0 ps;
                          shift SS setup +66.1 ps                shift SS setup +118.2 ps
scan shift, partition     13 chains, 2,127 bits out after        the same
                          exactly their lengths
scan shift, top           61 chains, 17,420 bits                 the same
reset check               pass from an unknown and three random  the same
                          starts; fails, as it must, with no
                          reset and with a one-cycle reset
levels                    utilization 55.3% top, 52.1%           55.6% top, 51.8% partition; SLVT
                          partition; SLVT 8.0% top, 0.1%         21.1% top, 3.5% partition; channels
                          partition; channels 10.8 um            10.8 um
floorplan and scan        both levels' floorplan checks pass     both pass
power (estimates)         full 179.1 mW, idle 4.29 mW (2.4%),    full 196.9 mW, idle 4.68 mW (2.4%),
                          partial 50.5 mW (28.2%)                partial 55.2 mW (28.0%)
clock arrival             498.52 ps SS, 283.07 ps FF             504.37 ps SS, 286.19 ps FF (within
                                                                 10 ps of release 1.0's)
release compare           4 files equal to release 1.0's         --
LEF compare               --                                     pass: 604 and 1,928 pins, their
                                                                 shapes and obstructions equal to
                                                                 release 1.0's
scan setup proof          --                                     pass at both levels with scan_en at
                                                                 0; finds a difference with it free
partition budgets         --                                     pass at every pin of every copy;
                                                                 48 chain inputs held to hold only
views, read back          pass; the top's model within 1.01 ps   pass; within 1.43 ps of its own
                          of its own timing                      timing
========================= ====================================== ======================================

DRC draws
---------

Sign-off's deck checks a sample of the windows in each draw. The 1.0 GHz
grade's three draws on each level are release 1.0's, on the same layouts.
For the 1.1 GHz grade, the default draw is the release run's, and the other
two ran with ``--only drc --seed N`` in the working tree on layouts equal to
the release run's:

============== ======== ============================== =======================
level          draw     run                            result
============== ======== ============================== =======================
tle_lane_group default  release run                    pass, 36 of 144 windows
tle_lane_group seed 2   ``--only drc --seed 2``        pass, 36 of 144 windows
tle_lane_group seed 3   ``--only drc --seed 3``        pass, 36 of 144 windows
duranta_tle    default  release run                    pass, 340 of 1,696 windows
duranta_tle    seed 2   ``--only drc --seed 2``        pass, 340 of 1,696 windows
duranta_tle    seed 3   ``--only drc --seed 3``        pass, 340 of 1,696 windows
============== ======== ============================== =======================

CI
--

CI (``.ci/run``, which calls ``make ci``) ran on a fresh clone of 17f8d04
with no ``HOME`` set: 8 passed, 0 failed, in 15 minutes 14 seconds, on
seven cores beside a release build and a sign-off run.

``make lef-compare``
--------------------

In the 1.1 GHz grade's clone the own checks' first pass stopped at ``make
lef-compare``: the target builds release 1.0's views in the same checkout,
and a checkout that holds only the grade's layouts had no rule for release
1.0's partition GDS or top GDS (``No rule to make target
.../build/tle_lane_group/views/tle_lane_group.gds``). Release 1.0's two
levels and its top GDS were then built in the clone (``make tle_lane_group
final-duranta_tle build/duranta_tle/final.gds``), after which ``make
lef-compare GRADE=1100`` passed there, before ``make signoff`` reached it.
Commit d859b3f, after the release commit, makes the target build those
files itself; from the working tree, which held only release 1.0's
floorplans, it then passed with the same figures.

Not run or open
---------------

The mutant proofs (``make mutant-proofs``) are not part of the run, and fail
today since no proof has finished. The open items of each grade are in the
README.
