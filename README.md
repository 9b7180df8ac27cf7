# Duranta-TLE

Duranta-TLE is the transposing tile loader on the west edge of a 64x64 BF16
systolic array. It takes tile descriptors from the core's sequencer, fetches
each tile once over a 512-bit AXI4 read port into a landing buffer of four
64x256 SRAMs, spreads it over four lane-group partitions of eight 128x64 SRAMs
each, and replays it to the 64 lanes of the array edge, forward or transposed,
with row 0 on lane 0 exactly eight cycles after each request. It is built in
ASAP7 at 1.0 GHz as a hardened partition (`tle_lane_group`, used four times)
and an L-shaped top level (`duranta_tle`).

<img src="runs/duranta_tle.png" width="240" alt="routed top level">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Status

The design is **not signed off**. The partition `tle_lane_group` passed
the whole sign-off (SIGNOFF PASS) at commit 634dd1a, with its figures in
`runs/signoff.csv`. The top `duranta_tle` reached a merged GDS, and its last
whole layout run failed on the items in `signoff/pending`: functional timing
of the scan ports of groups 2 and 3, deck markers and a stale partition in
the merged GDS, and levels. The top's function checks (bench, coverage,
mutants) passed on their own. Rebuilt on the partition's final views, the top
then passed structure, crossings, LVS and levels, and its functional setup
slack became -56 ps, on the scan ports alone (a sign-off run limited to
those checks at commit 6af2941).

Figures below come from the partition's sign-off at 634dd1a, the top's
whole run and flat timing at 10a4397 (the layout before the partition's last
grid change), the top's function run at 043b52a, and the power check on the
routed partition and the placed top at 9ba61d5. Powers are estimates: they
rest on the SRAM figures and on typical-only SRAM views.

| target | limit | measured |
|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty | 0 ps or more | partition +150 ps; top -56 ps (scan ports only; -63 ps at 10a4397), flat -72.4 ps on the rebuilt top |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +11.1 ps; flat +11.4 ps |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +488 ps; top +53 ps; flat +49.5 ps |
| ring clock 100 MHz, asynchronous | listed crossings | partition passed; top listed after its run, not rerun |
| SLVT share | 32% of cells at most | partition 0.1%; top 5.7% |
| partition utilization | 46% at floorplan | sized at 46% of the synthesized area; 52.1% after repair and the tree |
| channels between partitions | 12 um at most | 10.8 um |
| routing layers | M1-M6 partition, M1-M7 top | both passed |
| static IR drop, per rail | 0.5% partition, 1.9% top at full load (3% at 1.25 times) | 0.47% and 1.13% (2.0% together at 1.25 times) |
| idle cell power | 15% of full load | 1.4% (2.35 of 173.2 mW) |
| one group streaming, three parked | 40% of full load | 27.5% (47.7 mW) |
| edge busy at full load | 100% | 100% |
| replay latency | 10 cycles at most | 8, in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,402 + 33,759 placed cells, 36 SRAMs |

RTL freeze is declared at commit 043b52a: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
outline of the partition is 119.232 x 116.640 um (13,907 um2), and the top's
bounding box 312.336 x 520.560 um (162,590 um2) with the south-west quarter
(156.4 x 261.4 um) left out.

Open, besides the pending rows: at full load an R stall longer than about 17
cycles costs the first replay of every later tile, because nothing is dropped
to catch up; four mutants survive with no port-visible effect (see
doc/verification.rst); since its rebuild on the partition's final views the
top has been judged only on structure, crossings, LVS, levels and slack.

## Building

The machine's `signoff` command is the project's sign-off and must be on the
path, together with the synthesis, layout, simulation and equivalence tools
named in `tools/tools.mk`, OpenROAD, KLayout and Verilator. `build/` may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, CI flow of the partition through placement with its stop checks, equivalence, early sign-off of both levels |
| `make tle_lane_group` | the partition from RTL to GDS and its hand-off views |
| `make final-duranta_tle` | the top from RTL to GDS, with the partition's views |
| `make signoff` | both levels from a clean checkout, then sign-off of each and the project's own checks |
| `make model` | the Murphi models of the scheduling rules (outside CI) |
| `make flat-timing`, `make scan-shift-<level>`, `make power` | the project's own checks |
