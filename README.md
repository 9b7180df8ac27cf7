# Duranta-TLE

Duranta-TLE is the transposing tile loader on the west edge of a 64x64 BF16
systolic array. It takes tile descriptors from the core's sequencer, fetches
each tile once over a 512-bit AXI4 read port into a landing buffer of four
64x256 SRAMs, spreads it over four lane-group partitions of eight 128x64 SRAMs
each, and replays it to the 64 lanes of the array edge, forward or transposed,
with row 0 on lane 0 exactly eight cycles after each request. It is built in
ASAP7 as a hardened partition (`tle_lane_group`, used four times) and an
L-shaped top level (`duranta_tle`) whose south-west notch is left for the
parent's NoC router, in two speed grades that the parent can swap: 1.0 GHz
(release 1.0) and 1.1 GHz (release 1.1, `make GRADE=1100`), with the same
function, outline, pins, bumps, port budgets and clock arrival.

<img src="runs/duranta_tle.png" width="360" alt="routed top level: four partitions in the east column, landing SRAMs and spine west of them, notch in the south-west">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), what integration needs in
[doc/integration.rst](doc/integration.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Targets of the 1.0 GHz grade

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
(SIGNOFF PASS, nothing open) in the release run, with an empty pending list.
Since then the pending list is the locked testbench's `tb/pending`, which
holds one row of the project's own (the 1.1 GHz grade's budget mismatches,
below) and no sign-off item, and `signoff/pending` is gone. A fresh clone of a8250a6 rebuilds
release 1.0's final netlists and DEFs byte for byte (`make release-compare`,
against runs/release_1.0.sha256), and its `make signoff` gave SIGNOFF PASS
for tle_lane_group (29 passed); the top's run of that `make signoff` had
passed every check up to macros (slack 42 of 42) when these notes were
written, and its verdict is not recorded here. CI (`.ci/run`) passed on a
fresh clone of a8250a6 with no `HOME` set: 8 passed, 0 failed, 8 min 6 s. `make views` writes the hand-off views into `build/views/tle_lane_group/`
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

## Release 1.1: the 1.1 GHz grade

The 1.1 GHz grade runs `clk` at 909 ps at SS, 0.63 V, 100 C, with hold at
FF, and keeps everything that the parent sees: outline and notch, pins and
their positions, scan ports and chains, bumps, the outside port budgets in
ns and the mean clock arrival at the top's registers. `make GRADE=1100`
builds it into `build/grade1100/` with the constraints of
`constraints/grade1100/`, the flow settings of `flow/grade1100/` and the
sign-off configurations `signoff/tle_lane_group_1100.toml` and
`signoff/duranta_tle_1100.toml`. The RTL is release 1.0's. How the grade
differs in its implementation is in the implementation notes (section
1.1 GHz grade), and what the parent sees of each grade in the integration
notes.

Figures from the grade's sign-off runs of both levels with `--record` in the
working tree on the layout of commit 296b4d5 (both SIGNOFF PASS) (record [1.1 GHz grade: sign-off](runs/grade1100_signoff.rst))
and the project's own checks on the same layouts:

| target | limit | measured |
|---|---|---|
| setup at SS, 909 ps, 30 ps uncertainty | 0 ps or more | partition +5.5 ps; top +26.1 ps; flat +15.9 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +4.8 ps (at SS, its worst corner); top +0.83 ps; flat +8.3 ps (and +19.4 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +477.7 ps; top +64.2 ps; flat +64.1 ps |
| SLVT share | 32% of cells at most | partition 3.8%; top 25.7% |
| utilization, channels | partition 40% to 58%, top 45% to 65%, channels 12 um | 52.0% and 55.7%; 10.8 um |
| static IR drop, per rail | 0.6% partition, 1.8% top at full load | partition 0.33%; top 1.53% (VDD) and 1.47% (VSS) at 302.1 mW |
| mean clk arrival at the top's registers | within 10 ps of release 1.0's 498.5 ps (SS) and 283.1 ps (FF) | 499.9 ps and 282.8 ps |
| abstracts of both levels | release 1.0's, pin for pin and shape for shape | equal (602 + 2 supply pins, 1,926 + 2) |
| idle cell power | 15% of the grade's full load | 2.5% (5.05 of 198.3 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (55.9 mW) |
| edge busy at full load, replay latency | 100%, 8 cycles | 100% and 8 cycles in every run, at 0.909 ns |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,347 + 34,833 = 128,221 placed cells, 36 SRAMs |

Closed for the grade: both levels' timing at 909 ps from a baseline of
-64.3 ps (top) and -69.8 ps (flat) on release 1.0's layouts
([1.1 GHz grade: release 1.0 layouts timed at 909 ps](runs/grade1100_baseline.rst),
[1.1 GHz grade: closing timing](runs/grade1100_closure.rst)); pins at release
1.0's positions; the partition's budgets derived from the grade's top; the
mean clock arrival held by root delay; the top's grid (M7 over the
partitions at 1.8 um, extra straps over the spine) and the partition's
extra M5 straps at its east edge
([1.1 GHz grade: the top's grid](runs/grade1100_grid.rst)); hold cells counted by
class; the views of the grade (`make views GRADE=1100`, `make views-check
GRADE=1100`: pass, the top's model within 1.55 ps of its own timing); the
review entries G1 to G5 and R1, R2 of the grade in the design review.

Open or weak in the grade: `make partition-budgets` finds 191 pins of the
four copies outside the partition's budgets on the signed-off layout, by up
to 20.4 ps (chain inputs of group 0 at FF) and mostly by under 2 ps (the
edge outputs' hold at FF); the top's sign-off with the partition's views and
flat timing pass these paths in place, but the partition's own sign-off
does not cover them, and the budgets cannot be made to hold for all four
copies with one partition (record 1.1 GHz grade: closing timing). The grade carries
3,480 hold cells at the top (310 um2), more than release 1.0's 1,241,
because SLVT buffers give less delay each; 289 of them lie on paths that
meet hold at FF by 10 ps or more without them (not evaluated at SS). The
top's SLVT share is 25.7% of the 32% allowed. The four-state reset check
runs on the RTL, which the grades share, with the locked bench's fixed
1 ns clock. Release 1.0's own open items (mutant survivors, the timing
model's limits) hold for the grade too.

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
| `make clock-arrival`, `make release-compare`, `make lef-compare` | the mean clock arrival against release 1.0's, release 1.0's netlists and DEFs byte for byte (1.0 GHz grade), both levels' abstracts against release 1.0's (other grades); `make signoff` runs them |
| `make timing-classes`, `make partition-budgets` | failing endpoints by class for a layout, and the partition's budgets as the top sees them, pin by pin |

Every target takes `GRADE=1100` for the 1.1 GHz grade, which builds into
`build/grade1100/`; without it they build release 1.0.
