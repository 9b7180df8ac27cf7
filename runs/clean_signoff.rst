Sign-off from a clean checkout
==============================

``make signoff`` builds both levels from the RTL to GDS, signs off each with
the sign-off command, one after the other, and runs the project's own checks
(17 in the 1.0 GHz grade; the 1.1 GHz grade adds the LEF compare).
The runs below are on fresh clones of the repository, each with ``build/``
linked to an empty folder, on this machine; the lines quoted are what make
printed. No layout script changed since the tops were laid out anew at
35b5c18, and the layouts read as in that record (Top laid out anew): flat
timing, sign-off's slack and IR drop of both grades are the same figures.

1.0 GHz grade, ``make signoff``
-------------------------------

Clone of da097a4, 21:48 to 23:40 UTC on 2026-12-26 (6,744 s); exit status 0.
The layout stages (synthesis, both levels' layouts, the partition's spare
clusters) ran once, before the first sign-off; no layout stage ran again.

::

    == signoff-tle_lane_group
    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    == signoff-duranta_tle
    SIGNOFF PASS duranta_tle: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    == flat-timing
    flat: func SS, 4 partition copies, 0 nets without parasitics setup 38.2 tns 0.0 hold 18.2 tns 0.0
    flat: shift SS, 4 partition copies, 0 nets without parasitics setup 71.2 tns 0.0 hold 18.2 tns 0.0
    flat: func FF, 4 partition copies, 0 nets without parasitics setup 228.8 tns 0.0 hold 9.8 tns 0.0
    flat: shift FF, 4 partition copies, 0 nets without parasitics setup 461.0 tns 0.0 hold 9.8 tns 0.0
    == check-levels
    check: all passed
    == scan-shift-tle_lane_group
    SCAN SHIFT PASS: 13 chains, 2127 bits compared after exactly their lengths
    == scan-shift-duranta_tle
    SCAN SHIFT PASS: 61 chains, 17739 bits compared after exactly their lengths
    == power
    pass idle: 4.27 mW is 2.4% of full load 178.95 mW (limit 15%)
    pass partial: 50.36 mW is 28.1% of full load 178.95 mW (limit 40%)
    == reset-xcheck
    reset check with no reset from an unknown start: fails, as it must
    == check-tle_lane_group
    check: all passed
    == check-duranta_tle
    check: all passed
    == clock-arrival
    arrival SS: pass, 492.89 ps against release 1.0's 498.5 ps (within 10 ps)
    arrival FF: pass, 281.96 ps against release 1.0's 283.1 ps (within 10 ps)
    == spares
    spare check: pass
    spare check: pass
    == views-check
      7460 port checks compared at SS and FF, the largest difference from the bare top -1.32 ps (SS setup ring_out_data[5]); 0 misses
    views check: pass
    == partition-budgets
    budgets: pass, every pin of every copy within the budgets of constraints/grade1000/tle_lane_group.func.sdc
    == scan-setup-proof
    scan setup proof duranta_tle: pass, the partitions' chain inputs change nothing with scan_en at 0
    == park-check
    parking ring: pass, parking checked 3 times
    == park-mutant
    parking with mutant 15: fails as it must (13850.0 ns cycle 13850: group 1 not parked after reset: 100 clock edges in 100 idle cycles, PARK_CTRL 000f)
    == pins-check
    pins: pass, 1926 signal pins of build/duranta_tle/final.def as flow/duranta_tle.pins.tcl places them
    == release-compare-grade
    eco1/tle_lane_group/final.def: OK
    signoff: 0 steps failed

The top's sign-off read setup +39.9 ps (func, SS), hold +5.4 ps (FF), shift
setup +73.0 ps and an IR drop of 1.62%, as in the run with ``--record``.
Both sign-offs ran without ``--record``, so ``runs/signoff.csv`` keeps the
recorded rows.

1.1 GHz grade
-------------

On a clone of da097a4 with an empty ``build/``, each of the 18 own checks of
``make GRADE=1100 signoff`` ran alone with ``make GRADE=1100 <check>``, in
the order of ``make signoff`` (the first, ``flat-timing``, built both levels
from the RTL): all passed (exit status 0 each). Flat timing func SS +13.3 ps,
shift SS +116.6 ps, FF hold +8.3 ps; power 197.08 mW at full load (idle 2.5%,
partial 28.1%); clock arrival 497.22 / 285.07 ps; views check 7,460 port
checks, largest difference 1.60 ps (SS setup ``desc_data[84]``); partition
budgets pass at every pin of every copy; LEF compare equal to the 1.0 GHz
grade's (604 and 1,928 pins).

On that build, with the clone checked out at d8c9d2b, ``make GRADE=1100
signoff`` then ran whole, 23:29 UTC on 2026-12-26 to 01:39 UTC (7,793 s),
exit status 0, with no layout stage run::

    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults
      7460 port checks compared at SS and FF, the largest difference from the bare top -1.60 ps (SS setup desc_data[84]); 0 misses
    lef compare duranta_tle: pass, outline 312.336 BY 520.56, 1928 pins with 2025 shapes and 38 obstructions equal to the 1.0 GHz grade's
    signoff: 0 steps failed

The top's sign-off read setup +25.1 ps, hold +8.4 ps at FF, shift setup
+128.0 ps and an IR drop of 1.52%, as in the run with ``--record``.

After d8c9d2b, ``check-levels``, both scan shifts and ``power`` ran again
with their new prerequisites on both grades' clean builds above: they
passed, and no layout stage ran.
