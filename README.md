# Duranta-TLE

Duranta-TLE is the transposing tile loader on the west edge of a 64x64 BF16
systolic array. It takes tile descriptors from the core's sequencer, fetches
each tile once over a 512-bit AXI4 read port into a landing buffer of four
64x256 SRAMs, spreads it over four lane-group partitions of eight 128x64 SRAMs
each, and replays it to the 64 lanes of the array edge, forward or transposed,
with row 0 on lane 0 exactly eight cycles after each request. It is built in
ASAP7 at 1.0 GHz as a hardened partition (`tle_lane_group`, used four times)
and an L-shaped top level (`duranta_tle`).

<img src="runs/duranta_tle.png" width="360" alt="routed top level">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Status

Both levels pass sign-off. The partition `tle_lane_group` passed the whole
sign-off (SIGNOFF PASS) at commit 634dd1a, and the top `duranta_tle` at
commit 701a6d9, on the partition's signed-off views. Both runs wrote their
figures to `runs/signoff.csv`; short excerpts are in
`runs/tle_lane_group_signoff.txt` and `runs/duranta_tle_signoff.txt`.
`signoff/pending` is empty. Later commits change the flow's stop checks and
the documents only; the top rebuilt at them gives the same final netlist and
DEF, byte for byte. Sign-off's deck runs on a sample of windows; two more
draws (`--seed 2`, `--seed 3`) on the top were clean too.

Figures below come from the partition's sign-off at 634dd1a, the top's
sign-off and the project's own checks (flat timing, scan shift, power,
levels) on the layout of 701a6d9, and the top's function checks in that
sign-off run. Powers are estimates: they rest on the SRAM figures and on
typical-only SRAM views.

| target | limit | measured |
|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty | 0 ps or more | partition +150 ps; top +17.5 ps; flat +6.7 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +13.7 ps; flat +9.8 ps |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +488 ps; top +46.0 ps (outputs), +331 ps (registers); flat +66.1 ps |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed |
| SLVT share | 32% of cells at most | partition 0.1%; top 7.3% |
| partition utilization | 46% at floorplan | sized at 46% of the synthesized area; 52.1% after repair and the tree |
| channels between partitions | 12 um at most | 10.8 um |
| routing layers | M1-M6 partition, M1-M7 top | both passed |
| static IR drop, per rail | 0.5% partition, 1.9% top at full load (3% at 1.25 times) | partition 0.47%; top 1.55% (VDD) and 1.62% (VSS); 2.09% together, 2.6% at 1.25 times |
| idle cell power | 15% of full load | 2.4% (4.28 of 179.9 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (50.8 mW) |
| edge busy at full load | 100% | 100% |
| replay latency | 10 cycles at most | 8, in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,402 + 34,354 = 127,962 placed cells, 36 SRAMs |

RTL freeze is declared at commit 043b52a: from then on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. No
RTL changed after it. The outline of the partition is 119.232 x 116.640 um
(13,907 um2), and the top's bounding box 312.336 x 520.560 um (162,590 um2)
with the south-west quarter (156.4 x 261.4 um) left out.

The scan ports of groups 2 and 3 leave the south edge, unlike the rest of
the test ports (see the implementation notes and the design review, T1 to
T3).

Open or weak: at full load an R stall longer than about 17 cycles costs the
first replay of every later tile, because nothing is dropped to catch up,
and the bench does not test it; four mutants survive with no port-visible
effect (see doc/verification.rst), reasoned and not proved; flat setup at SS
has only 6.7 ps in hand; the total of 127,962 placed cells is above the
estimate of about 112,000; sign-off's IR check reads about twice the drop of
the floorplan IR run, and the grid was sized on sign-off's reading; the deck
samples a fifth of the windows in each draw, and three draws were run on the
top.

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
