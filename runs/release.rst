Release run
===========

Release 1.0 is commit b45eb03. The release run cloned it into an empty folder,
linked ``build/`` to an empty cache folder, and ran ``make signoff
SIGNOFF_ARGS=--release``, then ``make views`` and ``make views-check``. Make
built both levels from RTL to GDS, ran sign-off on each with ``--release``
(nothing may be open, and the figures must lie within 2% of
``runs/signoff.csv``), and then the project's own checks on the same
layouts. It took 68 minutes (00:06 after a start at 22:58), views and their check two more on this machine.

Sign-off cannot write its record in a release or CI run ("write it in a run of
your own"), so the record that the release run compared with was written
before it, by a whole run of each level with ``--record`` in the working tree
(commit 5442131 and the documents after it). That tree held the layout of
the first clean run, from a fresh clone of a6ab52d with an empty build folder,
whose final netlists and DEFs equal run C's of the hold record and the release
run's byte for byte; the GDS files differ only in their time stamps. The first
clean run itself ran both levels' sign-off with ``--release --record``,
which sign-off refused at once, and every own check, which passed.

Verdicts
--------

::

    SIGNOFF PASS tle_lane_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

========================= ===================================================================
check                     result on the release run's layouts
========================= ===================================================================
flat timing               func SS setup +21.2 ps, hold +5.1 ps; func FF setup +236.0 ps, hold
                          +9.8 ps; shift SS setup +66.1 ps; shift FF setup +444.8 ps; no net
                          without parasitics
scan shift, partition     13 chains (12 on clk, 1 on ring_clk), 6,037 flops, 2,127 bits out after
                          exactly their lengths
scan shift, top           61 chains, 29,306 flops, 17,420 bits out after exactly their lengths
reset check               pass from an unknown and three random starts; fails, as it must, with
                          no reset and with a one-cycle reset
levels                    utilization 55.3% top, 52.1% partition; SLVT 8.0% top, 0.1% partition;
                          channels 10.8 um
floorplan and scan        both levels' floorplan checks pass (chains of at most 638 flops)
power (estimates)         full 179.1 mW, idle 4.29 mW (2.4%), partial 50.5 mW (28.2%)
views, read back          ``make views`` and ``make views-check`` pass; largest difference of
                          the top's timing model from its own timing 1.68 ps
========================= ===================================================================

Views
-----

``make views`` wrote, in bytes:

================================== ============== ==================================== ============
``build/views/tle_lane_group/``                   ``build/views/duranta_tle/``
------------------------------------------------- -------------------------------------------------
file                               size           file                                 size
================================== ============== ==================================== ============
tle_lane_group.lef                 96,375         duranta_tle.lef                      315,333
tle_lane_group.gds                 48,613,970     duranta_tle.gds                      219,831,148
tle_lane_group_SS.lib              1,600,374      duranta_tle_SS.lib                   4,672,523
tle_lane_group_TT.lib              1,635,575      duranta_tle_TT.lib                   4,716,019
tle_lane_group_FF.lib              1,618,207      duranta_tle_FF.lib                   4,880,111
tle_lane_group.v                   12,161,763     duranta_tle.v                        71,984,300
tle_lane_group.spef                34,698,082     duranta_tle.spef                     61,219,860
tle_lane_group.func.sdc            288,377        duranta_tle.func.sdc                 822,416
tle_lane_group.shift.sdc           288,678        duranta_tle.shift.sdc                824,727
README.md                          3,045          README.md                            3,647
================================== ============== ==================================== ============

DRC draws
---------

Sign-off's deck checks a sample of the windows in each draw. Three draws were
run on each level, all on the layout of this release (the partition's GDS is
the same as in every run since 634dd1a but for time stamps, the top's DEF is
the release run's):

============== ======== ============================== =======================
level          draw     run                            result
============== ======== ============================== =======================
tle_lane_group default  release run                    pass, 36 of 144 windows
tle_lane_group seed 2   ``--only drc --seed 2``        pass, 36 of 144 windows
tle_lane_group seed 3   ``--only drc --seed 3``        pass, 36 of 144 windows
duranta_tle    default  release run                    pass, 340 of 1,696 windows
duranta_tle    seed 2   ``--only drc --seed 2``        pass
duranta_tle    seed 3   ``--only drc --seed 3``        pass
============== ======== ============================== =======================

Not run or open
---------------

The mutant proofs (``make mutant-proofs``) are not part of the run, and fail
today since no proof has finished. CI (``.ci/run``) ran apart, on a fresh
clone of the release commit with no ``HOME`` set: 6 passed, 0 failed, in
6 minutes 44 seconds.
