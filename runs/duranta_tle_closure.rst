Top closure: IR, scan ports and the ECO step
============================================

The whole sign-off of the top on the partition's signed-off views (record of
commit 4b60dca, ``runs/duranta_tle_signoff_4b60dca.txt``) passed every check but two.
Static IR read 3.01% on VDD and 3.18% on VSS against the top's 1.9%, and the
functional setup of the scan ports of groups 2 and 3 missed by 56 ps
(``scan_in``) and 39 ps (``scan_out``).

IR
--

Sign-off counts each partition at the 57.1 mW of its own run and feeds each
rail only at the bumps' pads. Its worst points were the middle of the
partitions' M6 supply pins (21.1 mV at ``u_group0``), with the top's cells in
the channels beside them at about 11 mV. Solving the placed top ourselves
with the resistance of one layer at a time halved showed the M8 and M9 mesh
to carry most of the drop (14.9 mV fell to 9.0 mV with M8 and M9 halved, to
13.0 mV with M7 and its vias halved, to 14.4 mV with V7 and V8 halved). The
mesh's straps were already at the kit's 2 um width limit, so the pitch came
down from 10 um to 6.25 um, the densest that keeps the 1 um spacing of long
edges and eight pairs to a bump pitch. Each pad now lands on three straps of
its rail in place of one (1,215 feed points in place of 405). Over the
partitions, where M7 carries no signals, the M7 straps went from a 5.4 um to
a 2.7 um pitch.

Scan ports
----------

From the north edge the wire to group 3's ``scan_in`` pins took about 300 ps
through nine repeaters on M7, against 244 ps left after the 500 ps that the
functional mode gives every port. The 52 scan ports of groups 2 and 3 moved
to the south edge below the partition column. The short paths then got hold
cells at global routing, where the group trunks' long wires are priced well
above their extraction (group 3's clock pin at 265 ps at FF against 187 ps
extracted), and setup missed by 42 ps after routing. An ECO step after
detailed routing now repairs setup and then hold on extracted wires. It
closed the 11 failing ends by resizing 28 cells; no hold cell came out.

DRC
---

The next whole run (commit 6ef6ace, ``runs/duranta_tle_signoff_6ef6ace.txt``)
passed every check but drc, which found 8 V6 spacing markers at
(190.3-190.6, 256.4). Where a core M7 strap begins over the channel's M6
strap above group 2, the grid generator had cut the crossing and put one-row
V6 arrays on the two slivers, 40 nm from the crossing's full array. There
were 44 of them along that strap; the flow now removes them after building
the grid, and the partition grid's M7 straps are placed so that every second
one lies on a core strap. Note that the deck runs on a sample of the die's
windows, so the earlier clean drc at 4b60dca may have missed the same arrays.
The route and ECO steps also stop now when the router leaves violations,
since the router had left these 88 cut pairs without stopping the flow.

The layout of commit 701a6d9 then passed the whole sign-off (SIGNOFF PASS,
``runs/duranta_tle_signoff.txt``), and two further draws of the deck's
windows (``--seed 2`` and ``--seed 3``) found no marker either.

========================================= ============ ============ ============
figure                                    4b60dca      6ef6ace      after fix
========================================= ============ ============ ============
sign-off setup, func SS (ps)              -55.6        +39.9        +17.5
sign-off hold, FF (ps)                    +8.9         +12.0        +13.7
sign-off IR VDD / VSS                     3.01 / 3.18% 1.55 / 1.61% 1.55 / 1.62%
flat timing func SS setup (ps)            -72.4        +35.5        +6.7  
drc markers (sampled windows)             0            8            0 (3 draws)
verdict                                   FAIL         FAIL         PASS
========================================= ============ ============ ============
