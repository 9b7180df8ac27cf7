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
and 1.1 GHz (`make GRADE=1100`), with the same function, outline, pins,
bumps, port budgets and clock arrival.

<img src="runs/duranta_tle.png" width="360" alt="routed top level (1.0 GHz grade): four partitions in the east column, landing SRAMs and spine west of them, notch in the south-west, spare clusters marked by crosses">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), what integration needs in
[doc/integration.rst](doc/integration.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Status

The sources are release 1.3's with three repairs at the ports, and the top
level of both grades is laid out anew from them. The partitions are release
1.2's layouts, unchanged byte for byte. This state is not a release:
`REVISION` still reads 0x0103, and no release run from a fresh clone has
been made of it. Releases 1.0 (b45eb03), 1.1 (17f8d04), 1.2 (5026355) and
1.3 (candidate 39323c2; its release run did not finish) stay in the history;
their ECO rules, scripts and patches (`flow/eco1.mk`, `flow/eco2.mk`,
`eco/`) are in the tree but no longer part of the build, and run at
faee27e, whose README describes those releases in full.

The three repairs (commit 0a17851):

- `m_axi_arcache`, `m_axi_arprot` and `m_axi_arqos` are held in a register
  that loads from `AXI_CTRL` only while `m_axi_arvalid` is low, so they stay
  stable from ARVALID to the handshake (AXI4, A3.2.1), and a write to
  `AXI_CTRL` goes out with the first burst whose ARVALID rises after it.
- A replay request is charged to the oldest accepted descriptor that has
  replays left, in the tile table or, when the table holds none, in the
  descriptor queue (it then counts UNDERRUN, or ERROR for a bad descriptor,
  and the descriptor enters the table with the replays left). Before, a
  request behind a table of used-up tiles found no tile, and every later
  replay reached the array one request late with another tile's data.
- `ring_out_valid` comes straight from its register. The AND with the
  asynchronously cleared ring reset synchronizer, which cut it in the middle
  of a ring cycle, is gone, and so is the flow's bound on that path.

The specification states the mended charge rule and when a tile table entry
is freed; the testbench has a test for each defect (below).

### What was run

`make signoff` from a clean checkout (record
[runs/clean_signoff.rst](runs/clean_signoff.rst)): on a fresh clone of
da097a4 with `build/` linked to an empty folder, the 1.0 GHz grade's
`make signoff` built both levels from the RTL, signed off each and passed
its 17 own checks, `signoff: 0 steps failed`, exit status 0, in 112 minutes:

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Neither ran with `--record`; the top read setup +39.9 ps, hold +5.4 ps at
FF, shift +73.0 ps and 1.62% IR drop, the figures of the recorded run below.
In the 1.1 GHz grade each of its 18 own checks passed run alone from an
empty build of da097a4, the first of them building both levels; on that
build, checked out at d8c9d2b, `make GRADE=1100 signoff` then ran whole:
`signoff: 0 steps failed`, exit status 0, in 130 minutes, with no layout
stage run (SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; SIGNOFF PASS
duranta_tle_1100: 30 passed, setup +25.1 ps, hold +8.4 ps at FF, shift
+128.0 ps, 1.52% IR drop).
d8c9d2b adds the layout files that `check-levels`, both scan shifts and
`power` read to their prerequisites; on both grades' clean builds these
then passed again with no layout stage run. Later commits change documents
only. CI (`.ci/run`) passed on a fresh clone of c51063e with no `HOME` set:
8 passed, 0 failed, in 17 minutes.

The earlier runs below are in the working tree, with `build/` linked to a
cache folder that started empty (record [runs/top_relayout.rst](runs/top_relayout.rst)).
make rebuilt release 1.3 of both grades, then the partitions of both grades
equal to releases 1.0/1.1 and 1.2 byte for byte (`make release-compare-grade`),
and the tops of both grades from RTL to GDS at 35b5c18 (later commits
change no layout). The partitions then signed off on the current sources
(7bc7713, whole runs without `--record`, since their rows stand):

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both tops then signed off with `--record`, one after the other, in the
working tree (1.0 GHz 05:01 to 06:04, `-j 13`; 1.1 GHz 06:04 to 07:13,
`-j 14`); their rows of `runs/signoff.csv` are these runs':

    SIGNOFF PASS duranta_tle: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS duranta_tle_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run of the 1.0 GHz top (03:13 to 04:17) had failed `levels`
alone: the partitions had been signed off on faee27e's sources, and the
partition's bench did not yet build with the current ones (the tie cells of
the top's revision register; 7bc7713 gives them). Excerpts:
[runs/duranta_tle_signoff.txt](runs/duranta_tle_signoff.txt),
[runs/duranta_tle_1100_signoff.txt](runs/duranta_tle_1100_signoff.txt).
CI (`.ci/run`) passed on fresh clones of 54c7488 and 185fba2 with no `HOME`
set: 8 passed, 0 failed, in 15 and 17 minutes.

The project's own checks of `make signoff` passed on both grades' layouts
of 35b5c18: flat timing, levels, scan shift of both levels, power, the
four-state reset check, the floorplan checks, clock arrival, spares, views
and views check, partition budgets, the scan setup proof, the parking check
and its mutant, pins, the partition's release compare, and for the 1.1 GHz
grade the LEF compare against the 1.0 GHz grade. The testbench (0572d84)
fails on release 1.3's RTL in the `ring`, `errors` and `reset_ring` runs and
passes on the mended RTL in every run, at both periods and at `LAYOUTS` 4,
8 and 16 ([doc/verification.rst](doc/verification.rst), Port repairs).

### Open or weak

- `make GRADE=1100 signoff` ran whole on a build that its own checks had
  made from empty (above), not as one command from an empty build.
- Make ran layout stages again when the views' rules reached one file under
  two names, its real path and its path under `build/`, although its
  inputs' checksums had not changed; the cause inside make was not found.
  The views now take their inputs by real path only, after a make of their
  own has made them under their `build/` names, and no layout stage ran
  after the build in the clean run.
- Targets outside `make signoff` were not each run alone from an empty
  build.
- No release run: the state was not rebuilt from a fresh clone, and the
  tops' sign-off ran with `--record` in the working tree. DRC was drawn
  twice on the 1.0 GHz top (its sign-off and `--seed 2`) and once on the 1.1
  GHz top. `REVISION` still reads 0x0103 (`tb/pending`).
- Sign-off's mutation check leaves four mutants alive, as in the earlier
  releases: `u_group0.reset_n` of the prep logic stuck at 1, mutant 15
  (`u_gate1.ring_idle`, group 1 never parks again after a ring reset), the
  ring reset synchronizer's `stage2` never reset, and a constant bit of the
  landing buffer's position write. Mutant 15 is caught only by the parking
  check (`make park-check`, `make park-mutant`), which sign-off's bench may
  not hold (`tb/pending`).
- `LAYOUTS` cannot be set from a simulator's command line, so sign-off's
  bench runs 8 alone; 4 and 16 ran on edited copies. `reset_ring` takes 6 to
  10 s in Verilator, over the 6 s per run of the design description
  (`tb/pending`).
- The 1.0 GHz top's hold at FF is +5.4 ps in sign-off (release 1.3:
  +10.2 ps) and +5.0 ps in the flow, under the flow's 10 ps margin: the root
  delay that brings the mean clock arrival back goes in after hold repair.
- The top's own scan chains 0 to 7 are two flops longer than release 1.3's
  (643 or 644), which the parent's test program must follow.
- The bench infers at the ports whether a descriptor was charged in the
  queue or in the table; ARCACHE in reset, `ring_out_valid` before the first
  `ring_clk` edge of the start-up reset and a write to `AXI_CTRL` cut by a
  ring reset are not checked.
- Release 1.0's open items that the new layout did not touch hold: the
  top's timing model carries no derate on its clock-to-output arcs and no
  credit for shared clock paths, and the total of placed cells is above the
  estimate of about 112,000.

## Targets

Sign-off's readings come from the whole runs above; the project's own checks
ran on the same layouts. Limits that differ between the grades are given as
1.0 GHz / 1.1 GHz. Powers are estimates: they rest on the SRAM figures and
on typical-only SRAM views.

| target | limit, 1.0 GHz / 1.1 GHz | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|---|
| setup at SS, 30 ps uncertainty | 0 ps or more at 1.0 ns / 909 ps | partition +37.6 ps; top +39.9 ps; flat +38.2 ps | partition +37.4 ps; top +25.1 ps (release 1.3: +11.2); flat +13.3 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +5.4 ps; flat +9.8 ps (+18.2 ps at SS) | partition +9.0 ps; top +8.4 ps; flat +8.3 ps (+27.4 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | top +73.0 ps; flat +71.2 ps | top +128.0 ps; flat +116.6 ps |
| scan shift through every chain | every bit out after exactly its chain's length | 13 and 61 chains pass (top chains 0 to 7: 643 or 644) | 13 and 61 chains pass (the same lengths) |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed | both levels passed |
| SLVT share | 32% of cells at most | partition 0.1%; top 4.9% | partition 3.5%; top 20.2% |
| utilization | partition 40% to 58%, top 45% to 65% | 52.4% and 55.5% | 52.1% and 55.8% |
| channels between partitions | 12 um at most | 10.8 um | 10.8 um |
| static IR drop, worst rail, at full load | 0.5% / 0.6% partition, 1.9% / 1.8% top | partition 0.47%; top 1.62% (274.0 mW) | partition 0.31%; top 1.52% (301.1 mW) |
| mean clk arrival at the top's registers | within 10 ps of 498.5 ps (SS) and 283.1 ps (FF) | 492.9 ps and 282.0 ps | 497.2 ps and 285.1 ps |
| pins | releases 1.0 to 1.3's | 1,926 signal pins as `flow/duranta_tle.pins.tcl` places them | the same; LEF abstracts of both levels equal to the 1.0 GHz grade's (604 and 1,928 pins) |
| partition budgets in place | the partition's constraints at every pin of every copy | every pin within | every pin within |
| functional setup exception on the chain inputs | proved with scan_en at 0 | proved at both levels | proved at both levels |
| spare cells | 1% of placed cells, every cell within 25 um of a cluster | partition 1.37%, top 6.20%; 22.3 and 20.0 um | partition 1.39%, top 5.58%; 22.2 and 20.0 um |
| idle cell power | 15% of full load | 2.4% (4.27 of 178.95 mW) | 2.5% (4.99 of 197.08 mW) |
| one group streaming, three parked | 40% of full load | 28.1% (50.4 mW) | 28.1% (55.4 mW) |
| edge busy at full load, replay latency | 100%, 10 cycles at most | 100%, 8 cycles in every run | 100%, 8 cycles in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,754 + 32,741 = 127,757 placed cells, 36 SRAMs | 4 x 23,379 + 36,877 = 130,393 placed cells, 36 SRAMs |
| outline | 13,908 um2 partition, 162,590 um2 top (bounding box) | 13,907 and 162,590 um2 | 13,907 and 162,590 um2 |

## Releases

| release | commit | what it is | record |
|---|---|---|---|
| 1.0 | b45eb03 | the 1.0 GHz grade | [runs/release.rst](runs/release.rst) |
| 1.1 | 17f8d04 | the 1.1 GHz grade | [runs/release_1.1.rst](runs/release_1.1.rst) |
| 1.2 | 5026355 | ECO 1 on both grades: `ERROR_TAG`, `REVISION`, spare cells | [runs/release_1.2.rst](runs/release_1.2.rst), [runs/eco1.rst](runs/eco1.rst) |
| 1.3 | candidate 39323c2, not released | ECO 2 in metal alone: `ERROR_TAG` write-one-to-clear, `REVISION` 0x0103 | [runs/release_1.3.rst](runs/release_1.3.rst), [runs/eco2.rst](runs/eco2.rst) |

Each release is rebuilt at its commit. At faee27e, `make release-compare`
holds releases 1.0 to 1.2 of both grades to
[runs/release_1.0.sha256](runs/release_1.0.sha256),
[runs/release_1.1.sha256](runs/release_1.1.sha256) and
[runs/release_1.2.sha256](runs/release_1.2.sha256), and `make
eco2-duranta_tle` builds release 1.3. Here those files still hold the
partition: `make release-compare` checks its base layout and its spare
clusters in both grades.

## Building

The machine's `signoff` command is the project's sign-off and must be on the
path, together with the synthesis, layout, simulation and equivalence tools
named in `tools/tools.mk`, OpenROAD, KLayout and Verilator. `build/` may be a
link to a cache folder. Every target takes `GRADE=1100` for the 1.1 GHz
grade, which builds into `build/grade1100/`.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, CI flow of the partition through placement with its stop checks, equivalence, early sign-off of both levels, the lock of every current configuration |
| `make tle_lane_group`, `make eco1-views-tle_lane_group` | the partition's base layout from RTL to GDS, and the partition with spare clusters and its views, which the top uses |
| `make final-duranta_tle`, `make gds-duranta_tle` | the top from RTL to GDS, with the partition's views |
| `make signoff` | both levels, sign-off of each (`SIGNOFF_ARGS` may add `--record` or `--release`) and the project's own checks |
| `make views`, `make views-check` | the hand-off views of both levels, and their read-back check |
| `make flat-timing`, `make scan-shift-<level>`, `make power`, `make reset-xcheck`, `make check-levels` | the project's own checks, which `make signoff` runs |
| `make clock-arrival`, `make partition-budgets`, `make scan-setup-proof` | the mean clock arrival against release 1.0's, the partition's budgets pin by pin, the proof of the functional setup exception on the chain inputs |
| `make pins-check`, `make spares`, `make park-check`, `make park-mutant` | the top's pins against `flow/duranta_tle.pins.tcl`, the spare clusters of both levels, the bench's parking check and its run on mutant 15 |
| `make release-compare`, `make lef-compare` | the partition against its releases' checksums (both grades), the 1.1 GHz grade's abstracts against the 1.0 GHz grade's |
| `make integration-tables`, `make spare-table`, `make picture-duranta_tle` | the generated integration tables, the spare map of the integration notes, the picture |
| `make hold-cells-duranta_tle`, `make timing-classes`, `make timing-correlation` | hold cells by path, failing endpoints by class, the top's worst ends as the flow and a sign-off run read them |
| `make model`, `make mutant-proofs` | the Murphi models of the scheduling rules, and the mutant proofs (both outside CI) |
