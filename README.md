# Duranta-TLE

Duranta-TLE is the transposing tile loader on the west edge of a 64x64 BF16
systolic array. It takes tile descriptors from the core's sequencer, fetches
each tile once over a 512-bit AXI4 read port into a landing buffer of four
64x256 SRAMs, spreads it over four lane-group partitions of eight 128x64 SRAMs
each, and replays it to the 64 lanes of the array edge, forward or transposed,
with row 0 on lane 0 exactly eight cycles after each request. It is built in
ASAP7 at 1.0 GHz as a hardened partition (`tle_lane_group`, used four times)
and an L-shaped top level (`duranta_tle`) whose south-west notch is left for
the parent's NoC router.

<img src="runs/duranta_tle.png" width="360" alt="routed top level: four partitions in the east column, landing SRAMs and spine west of them, notch in the south-west">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), what integration needs in
[doc/integration.rst](doc/integration.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Targets

Figures come from the release run (`make signoff SIGNOFF_ARGS=--release` in a
fresh clone of commit b45eb03 with an empty build folder, record in
[runs/release.rst](runs/release.rst)): sign-off's own readings for both
levels, and the project's own checks on the same layouts. Powers are
estimates: they rest on the SRAM figures and on typical-only SRAM views.

| target | limit | measured |
|---|---|---|
| setup at SS, 1.0 GHz, 30 ps uncertainty | 0 ps or more | partition +150 ps; top +31.6 ps; flat +21.2 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +8.9 ps; flat +9.8 ps (and +5.1 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +488 ps; top +44.6 ps (outputs), +312 ps (registers); flat +66.1 ps |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed |
| SLVT share | 32% of cells at most | partition 0.1%; top 8.0% |
| partition utilization | 46% at floorplan | sized at 46% of the synthesized area; 52.1% after repair and the tree |
| channels between partitions | 12 um at most | 10.8 um |
| routing layers | M1-M6 partition, M1-M7 top | both passed |
| static IR drop, per rail | 0.5% partition, 1.9% top at full load (3% at 1.25 times) | partition 0.47%; top 1.55% (VDD) and 1.62% (VSS) |
| idle cell power | 15% of full load | 2.4% (4.29 of 179.1 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (50.5 mW) |
| edge busy at full load | 100% | 100% |
| replay latency | 10 cycles at most | 8, in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,402 + 30,180 = 123,788 placed cells, 36 SRAMs |
| outline | 13,908 um2 partition, 162,590 um2 top (bounding box) | 13,907 and 162,590 um2 |

## Release 1.0

Release 1.0 is commit b45eb03. Both levels passed `signoff run --release`
(SIGNOFF PASS, nothing open) in the release run, and `signoff/pending` is
empty. `make views` writes the hand-off views into `build/views/tle_lane_group/`
and `build/views/duranta_tle/`: LEF abstracts (the top's with the notch free
on every layer), GDS (the top's is the merged GDS that DRC and LVS judged),
Liberty at SS, TT and FF, netlists, SPEF and an SDC for each mode, each folder
with a README of its files. `make views-check` reads every view back and holds
the top's timing model to its own timing at every port (within 5 ps; the
largest difference was 1.68 ps). The integration notes say how to use them
and what the timing model leaves out.

Closed in this release: both levels signed off from one clean checkout; R
stalls at full load tested request by request, with the recovery rule in the
specification; hold cells at the top down from 4,534 to 1,241 (run record
[runs/duranta_tle_hold.rst](runs/duranta_tle_hold.rst)); flat setup at SS up
from +6.7 ps to +21.2 ps; three draws of sign-off's DRC deck on each level,
all clean; the floorplan IR run's gap to sign-off explained
([runs/top_ir_factor.rst](runs/top_ir_factor.rst)); hand-off views of both
levels.

Open or weak: four mutants survive the mutation check, with reasons in
doc/verification.rst, and neither a test nor a finished proof for any of them
(two proofs were undecided at 900 s to 2,400 s, so `make mutant-proofs`
fails and gates nothing); the top's hold at FF has 8.9 ps in hand and
flat hold at SS 5.1 ps; IR at the top uses 1.62% of its 1.9% share, and the floorplan IR run reads about 1.2 times sign-off's drop only with the partitions' load at their pins' middles;
the deck samples about a fifth of the windows in each draw, and three draws
were run on each level; the top's timing model carries no derate on its
clock-to-output arcs and no credit for shared clock paths; the scan ports of
groups 2 and 3 leave the south edge, which the requirements leave open; the
total of placed cells is above the estimate of about 112,000; the RTL was
frozen at 043b52a and did not change since. CI (`.ci/run`, which calls
`make ci`) passed on a fresh clone of b45eb03 with no `HOME` set: 6 passed,
0 failed. The changes since the last design review are to the flow and the
checks, not to the architecture or the floorplan, so the review table has
no new entry.

## Building

The machine's `signoff` command is the project's sign-off and must be on the
path, together with the synthesis, layout, simulation and equivalence tools
named in `tools/tools.mk`, OpenROAD, KLayout and Verilator. `build/` may be a
link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, CI flow of the partition through placement with its stop checks, equivalence, early sign-off of both levels |
| `make tle_lane_group` | the partition from RTL to GDS and its views for the top |
| `make final-duranta_tle` | the top from RTL to GDS, with the partition's views |
| `make signoff` | both levels from RTL to GDS, sign-off of each (`SIGNOFF_ARGS` may add `--record` or `--release`) and the project's own checks |
| `make views`, `make views-check` | the hand-off views of both levels, and their read-back check |
| `make flat-timing`, `make scan-shift-<level>`, `make power`, `make reset-xcheck`, `make check-levels` | the project's own checks, which `make signoff` runs |
| `make hold-cells-duranta_tle`, `make integration-tables`, `make pictures-duranta_tle` | hold cells by path, the generated integration tables, the pictures |
| `make model`, `make mutant-proofs` | the Murphi models of the scheduling rules, and the mutant proofs (both outside CI) |
