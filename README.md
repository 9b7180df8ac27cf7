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
function, outline, pins, bumps, port budgets and clock arrival. Release 1.2
is an ECO on both grades' released layouts: two top registers
(`ERROR_TAG`, `REVISION`) and spare cells at both levels. Release 1.3
changes the top of both grades in metal alone, with release 1.2's spare
cells: `ERROR_TAG` becomes write-one-to-clear on bit 15 and `REVISION`
reads 0x0103.

<img src="runs/duranta_tle_eco2.png" width="360" alt="routed top level of release 1.3 (1.0 GHz grade): four partitions in the east column, landing SRAMs and spine west of them, notch in the south-west, the used spare cell marked">

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the floorplan, budgets and flow
in [doc/implementation.rst](doc/implementation.rst), what integration needs in
[doc/integration.rst](doc/integration.rst), the verification in
[doc/verification.rst](doc/verification.rst) and the design review in
[doc/design_review.rst](doc/design_review.rst). The tools and which one runs
each step are listed in [tools/README.rst](tools/README.rst).

## Status

Release 1.3 is not released yet: its release run stopped at the tops'
sign-off. Its candidate is commit 39323c2 (layouts and flow as ea9bad6, the
testbench patch fixed for 0.909 ns in fe864b6, the parking check targets in
39323c2; later commits change only documents, records and CI). Releases 1.0,
1.1 and 1.2 below stay released.

The release run so far, in a fresh clone with `build/` linked to an empty
cache folder (record [runs/release_1.3.rst](runs/release_1.3.rst)): make
rebuilt release 1.2 of both grades from RTL to GDS, `make release-compare`
passed for releases 1.0, 1.1 and 1.2 of both grades (16 files byte for
byte), and both partitions signed off with their release 1.2
configurations and `--release`:

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both grades' ECO 2 tops then built in the clone equal to the working
tree's byte for byte (netlists, DEFs, the patched RTL's synthesis; SPEF
but for its date). The 1.0 GHz top's sign-off with `--release` passed every
check but the record:

    SIGNOFF FAIL duranta_tle_eco2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

A new configuration has no row in `runs/signoff.csv`, and a release only
compares with the record, which has to be written first in a run of its
own; the release run did not do that first. Its figures: setup at SS +31.1
ps, hold at FF +10.2 ps, shift +40.0 ps, IR 1.62% at 273.9 mW, DRC clean,
`frozen` 0 cells added, removed, resized or moved and 6 nets rerouted.
Its function checks ran again on fe864b6's testbench (design, bench,
coverage, gatesim, mutants: 5 passed). What is left of release 1.3: both
tops' sign-off with `--release` in a release clone, now that both record
rows are committed. The ECO's own record is [runs/eco2.rst](runs/eco2.rst).

The 1.1 GHz top's record run (`--record`, the whole sign-off in the working
tree at 39323c2, 14:58 to 16:24) wrote its row of `runs/signoff.csv`:

    SIGNOFF PASS duranta_tle_1100_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup at SS +11.2 ps (release 1.2: +3.1 ps), hold at FF +10.2 ps, shift
+117.3 ps, IR 1.52% at 300.9 mW, DRC clean, `frozen` 0 cells changed and 10
nets rerouted, bench 16 of 16 at 909 ps. The 1.0 GHz top's record run
(16:31 to 18:04) wrote its row too:

    SIGNOFF PASS duranta_tle_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

Every own check of both grades passed on the ECO 2 layouts in the working
tree (`make eco2-checks`, layouts equal to the clone's: flat timing,
levels, scan shift, power, reset check, floorplan and chain checks, spares
with the used ones read from the ECO's changes, clock arrival, LEF compare,
views and views check, partition budgets, scan setup proof, nets and
layers), before the parking check joined the list; `make eco2-park-check`
and `make eco2-park-mutant` passed on both grades on their own. In the
release clone both grades' own checks, the parking check included, ended
with 0 failed and the same figures.
CI (`.ci/run`) passed on a fresh clone of 924460d with no `HOME` set: 10
passed, 0 failed, in 25 minutes. DRC: three draws of each ECO 2 top are
clean (340 of 1,696 windows each): the 1.0 GHz top's release run and the
1.1 GHz top's record run, and seeds 2 and 3 of both in the working tree on
equal layouts.
The pending list (`tb/pending`) holds three items (below).

Releases 1.0 (commit b45eb03), 1.1 (commit 17f8d04) and 1.2 (commit
5026355) stay buildable: their RTL, testbench, constraints, flow and ECO 1's
patches are unchanged, and make rebuilds their final netlists and DEFs byte
for byte. `make release-compare` checks all three for both grades against
[runs/release_1.0.sha256](runs/release_1.0.sha256),
[runs/release_1.1.sha256](runs/release_1.1.sha256) and
[runs/release_1.2.sha256](runs/release_1.2.sha256), the last written from
two equal rebuilds of 5026355 and equal to release 1.2's hand-off netlists.
Their run records are [runs/release.rst](runs/release.rst),
[runs/release_1.1.rst](runs/release_1.1.rst) and
[runs/release_1.2.rst](runs/release_1.2.rst).

## Release 1.3 (ECO 2)

Release 1.3 is the block's first change in the metal layers alone. At the
top of both grades, `ERROR_TAG` (0x09) clears only on a write with data bit
15 at 1, as `FLAGS` does, so that a driver's write-back or a register
image at start-up keeps a captured error, and `REVISION` (0x0A) reads
0x0103. On the 1.1 GHz grade a spare buffer also gives the bad-descriptor
check its own tap on `desc_valid`, which brings back the setup margin that
ECO 1 took. No cell is added, removed, resized or moved, the fill stays,
and the partitions, chains, clock tree, ports, pins and port budgets are
release 1.2's. The change lives beside the released flow: the patches
`eco/rtl_eco2.patch` and `eco/tb_eco2.patch` (applied after ECO 1's to a
copy in `build/eco2/src`), `flow/eco2.mk` with its scripts and the plans
`flow/eco2_plan_1000.tcl` and `flow/eco2_plan_1100.tcl`, and the top
configurations `signoff/duranta_tle_eco2.toml` and
`signoff/duranta_tle_1100_eco2.toml`, which include the grade's locked
limits and keep ports, pins, pin order, outline, placement and base layers
frozen with no exception.

The changed nets are routed alone, in a scratch session where every other
net is held as fixed shapes, within the layers chosen before the run from
where the pins and nets lie. The integration notes give the register
change, the masks and the revision tie; the page of used spares lists what
each spare joins.

| figure | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|
| spares used (cluster, distance) | AO22x1 (r11c2, 9.0 um) | AO22x1 (r11c2, 5.5 um), BUFx2 (r10c0, 26.0 um) |
| spares left at the top | 2,067 | 2,132 |
| layers the change may use and uses (masks) | V1 to M4 | V1 to M5 |
| nets changed, other nets rerouted (target 0.1%) | 6, 0 of 33,381 | 10, 0 of 37,639 |
| sign-off's `frozen`: cells added, removed, resized, moved | 0, 0, 0, 0 (6 nets rerouted) | 0, 0, 0, 0 (10 nets rerouted) |
| `u_desc_queue/count[1]` setup at SS (flow) | +82.4 ps, as release 1.2 | +3.5 -> +11.6 ps (four ends +11.6 to +17.8 ps) |
| top setup at SS, sign-off | +31.1 ps (release 1.2: +31.1) | +11.2 ps (release 1.2: +3.1) |
| flat timing, func setup at SS | +37.4 ps, as release 1.2 | +0.4 -> +8.5 ps (target +10, open) |
| hold at FF, top (flow) | +10.2 ps, as release 1.2 | +10.2 ps, as release 1.2 |
| clear from `data_hold[15]`, slack to the 1,000 ps bound at SS | +460.6 ps | +556.5 ps |

Open or weak in release 1.3:

- 1.1 GHz grade: flat timing reads the worst `desc_valid` end at +8.5 ps of
  setup at SS, under the +10 ps target (sign-off reads the top at +11.2 ps
  and the flow at +11.6 ps, both above it). The tap's spare buffer is the nearest to the port, 26 um
  away, and its wire adds 6.1 ps at the port in flat timing's driver model;
  metal alone cannot bring a spare closer. Listed in `tb/pending`.
- 1.1 GHz grade: the change costs V1 to M5, two masks more than the 1.0 GHz
  grade, because the check's old tap runs on M5 and the flow draws a changed
  net anew rather than cutting it at the pin.
- Sign-off counts each new V1 via on M1 for its pad, so M1 is not on the
  frozen list; no M1 wire or patch changed, but no check shows that each new
  pad lies inside its pin's M1 shape.
- Mutant 15 (group 1 never parks again after a ring reset): the bench's new
  parking check watches the partitions' clock pins, passes on both grades
  (`make eco2-park-check`) and fails on the mutant (`make
  eco2-park-mutant`), but it is built only from the simulator's file list,
  since sign-off's bench may not reach inside the design, and sign-off
  mutates a flattened netlist in which `u_group1` is no instance. Sign-off's
  mutation check still leaves its mutant 15 of `u_gate1.ring_idle` alive
  (26 of 30 and 20 of 20 caught); parking shows at no port. Listed in
  `tb/pending`. Sign-off's other survivors, 11 (release 1.0's mutant 10),
  16 and 24, stay listed with release 1.2's reasons.
- Release 1.2's open items hold for release 1.3 where the change did not
  touch them (the 1.1 GHz ECO 1's 1.05% rerouted nets, 3,380 hold cells,
  the flow's pessimistic output readings, release 1.0's and 1.1's items).

## Targets

Sign-off's readings of the partitions (release 1.2's, signed off again)
and of the 1.0 GHz top come from release 1.3's release run, whose top
sign-off passed every check but the record; the 1.1 GHz top's come from
its record run in the working tree (see Status). The project's own checks
ran on the same layouts in the working tree. Limits that differ between the
grades are given as 1.0 GHz / 1.1 GHz. Powers are estimates: they rest on
the SRAM figures and on typical-only SRAM views. Release 1.2's and 1.1's
figures are in their sections below.

| target | limit, 1.0 GHz / 1.1 GHz | release 1.3, 1.0 GHz grade | release 1.3, 1.1 GHz grade |
|---|---|---|---|
| setup at SS, 30 ps uncertainty | 0 ps or more at 1.0 ns / 909 ps | partition +37.6 ps; top +31.1 ps; flat +37.4 ps | partition +37.4 ps; top +11.2 ps (record run); flat +8.5 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +10.2 ps; flat +9.8 ps (+13.5 ps at SS) | partition +8.9 ps; top +10.2 ps (record run); flat +9.0 ps (+21.2 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | top +40.0 ps; flat +51.6 ps | top +117.3 ps (record run); flat +114.9 ps |
| scan shift through every chain | every bit out after exactly its chain's length | 13 and 61 chains pass (top chains 0 to 7: 641 or 642) | 13 and 61 chains pass (the same lengths) |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed, the clear's new path included | both levels passed, the clear's new path included |
| SLVT share | 32% of cells at most | partition 0.1%; top 7.5% | partition 3.5%; top 18.4% |
| utilization | partition 40% to 58%, top 45% to 65% | 52.4% and 55.5% | 52.1% and 55.8% |
| channels between partitions | 12 um at most | 10.8 um | 10.8 um |
| static IR drop, worst rail, at full load | 0.5% / 0.6% partition, 1.9% / 1.8% top | partition 0.47%; top 1.62% (273.9 mW) | partition 0.31%; top 1.52% (300.9 mW, record run) |
| mean clk arrival at the top's registers | within 10 ps of release 1.0's 498.5 ps (SS) and 283.1 ps (FF) | 499.9 ps and 284.8 ps | 505.2 ps and 286.7 ps |
| pins and abstracts | release 1.0's | both levels' LEF abstracts equal to release 1.0's, 604 and 1,928 pins | the same |
| partition budgets in place | the partition's constraints at every pin of every copy | every pin within | every pin within |
| functional setup exception on the chain inputs | proved with scan_en at 0 | proved at both levels | proved at both levels |
| `[frozen]`: ports, pins, pin order, outline, placement, base layers and the layers above the change | unchanged, no exception | top passes, 0 cells changed, 6 nets rerouted | top passes (record run), 0 cells changed, 10 nets rerouted |
| masks of the change, other nets rerouted | layers chosen before the run; 0.1% | V1 to M4; 0 of 33,381 | V1 to M5; 0 of 37,639 |
| spare cells | 1% of placed cells, every cell within 25 um of a cluster | partition 1.37%, top 6.21% (2,067 left, 1 used); 22.3 um | partition 1.39%, top 5.62% (2,132 left, 2 used); 22.2 um |
| idle cell power | 15% of full load | 2.4% (4.31 of 178.8 mW) | 2.4% (4.73 of 196.9 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (50.4 mW) | 28.0% (55.2 mW) |
| edge busy at full load, replay latency | 100%, 10 cycles at most | 100%, 8 cycles in every run | 100%, 8 cycles in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,754 + 32,305 = 127,321 placed cells, 36 SRAMs | 4 x 23,379 + 36,624 = 130,140 placed cells, 36 SRAMs |
| outline | 13,908 um2 partition, 162,590 um2 top (bounding box) | 13,907 and 162,590 um2 | 13,907 and 162,590 um2 |

## Release 1.2 (ECO 1): closed and open

Release 1.2 was commit 5026355. It holds both speed grades, each as ECO 1
on its release's final layouts (release 1.0 for the 1.0 GHz grade, release
1.1 for the 1.1 GHz grade). The release run made every figure of release
1.2 below: a fresh clone of 5026355 with `build/` linked to an empty
cache folder; for each grade make rebuilt the released start from RTL to
GDS, compared it byte for byte with the release's checksums, ran the ECO of
both levels, and then `make eco1-signoff SIGNOFF_ARGS="--release -j 9"`:
sign-off of the partition's and then the top's ECO configuration with the
release bars, and every own check on the ECO layouts (`make eco1-checks`,
which also writes the hand-off views with `make views` and reads them back
with `make views-check`). The two grades' sign-off runs went one after the
other. Record: [runs/release_1.2.rst](runs/release_1.2.rst); the ECO's own
record is [runs/eco1.rst](runs/eco1.rst).

Verdicts of the release run, one whole sign-off of each ECO configuration
with `--release`:

    SIGNOFF PASS tle_lane_group_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tle_lane_group_1100_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS duranta_tle_1100_eco1: 31 passed; not applicable: antenna, rebuilt, faults

`--release` refused nothing. Every own check of both grades passed on the ECO layouts (table in
the record), and so did `make release-compare` of both grades. One step was added
by hand: at 5026355 the ECO's LEF compare did not build release 1.0's
views, which a fresh clone lacks, so they were built in the clone with
`make lef-compare`'s own command before the check ran; commit ea73ab7 makes
the target do it. CI (`.ci/run`) passed on a fresh clone of 5026355 with no
`HOME` set: 9 passed, 0 failed, in 37 minutes (beside the release run). Three draws
of sign-off's DRC deck on each ECO level are clean (the release run's and
seeds 2 and 3 on layouts equal to it). The pending list (`tb/pending`) held
one item, the 1.1 GHz grade's rerouted nets (below).


Release 1.2 adds the top registers `ERROR_TAG` (0x09: tag and cause of the
first error event since the last clear, with an overrun bit) and `REVISION`
(0x0A, reads 0x0102 from 16 kept tie cells), and spare clusters at both
levels for later metal-only changes. Nothing else that the parent sees
changes, except that the top's `clk` chains 0 to 7 now hold 641 or 642
flops (the integration notes give the lengths, the spare map and the steps
of a metal-only change). The ECO lives beside the released flow:
`eco/rtl.patch` and `eco/tb.patch` (applied to a copy in `build/eco1/src`),
`constraints/eco1/` (the 1.0 GHz grade's ECO alone: the chain inputs'
proven setup exception and partition budgets derived from its top),
`flow/eco1.mk` and the ECO scripts in `flow/`, and four sign-off
configurations `signoff/*_eco1.toml` that include the released limits and
freeze the start (`[frozen]`, each exception listed with its reason).

| figure | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|
| cells added / removed at the top (sign-off's `frozen`) | 2,503 / 378, none resized or moved | 2,640 / 820, none resized or moved |
| new / changed registers, cone cells copied | 31 / 20, 390 | 31 / 18, 369 |
| spare cells: partition, top; worst distance to a cluster | 352 (1.37%), 2,068 (6.2%); 22.3 um | 352 (1.39%), 2,134 (5.6%); 22.2 um |
| hold cells at the top | 972 (80.4 um2), from 1,241 | 3,380 (305.8 um2), from 4,115 |
| nets rerouted beyond the ECO's, target 1% | 0.93% | 1.05% (missed, open) |
| flow against sign-off, worst 20 ends, both corners | within 4.2 ps (release 1.0: 15.9 ps) | within 4.0 ps |
| partition budgets in place | every pin of every copy; least margin 0.4 ps | every pin of every copy |

Open or weak in release 1.2:

- 1.1 GHz grade: the router rerouted 397 of 37,759 nets (1.05%) beyond the
  1,428 that the ECO changed, against the ECO's own target of 1% (listed in
  `tb/pending`). The hold trim changed 735 chains, and the router moved
  their neighbours; the count was kept and not traded against the hold
  cells.
- 1.1 GHz grade: the top's setup at SS has 3.1 ps in hand in sign-off and
  flat timing 0.4 ps. The worst end, `desc_valid` to
  `u_desc_queue/count[1]`, is a path of the start that the new descriptor
  check's load slowed (it reads `desc_valid` after the first of two hold
  cells); the ECO's repair counts inputs from the mean register arrival,
  while sign-off times them from a reference register 41 ps later.
- 1.0 GHz grade: the partition's budgets hold at every pin with 0.4 ps
  least margin (`u_group2/scan_out[6]`, 722.6 ps against 723 ps). Chains 8
  to 11 were budgeted 715 ps (was 710 ps) once the ECO's extraction, which
  gives the cuts their via resistance, read the copies' arrival 10 to 19 ps
  later; the partition signed off with it at +37.6 ps.
- The 1.1 GHz top still carries 3,380 hold cells (305.8 um2), 2,832 of
  them on port-to-register paths. The cause, read on the 20 largest
  chains: no credit for the shared clock path at FF (47.5 ps between the
  reference register's early and the capture's late arrival), padding
  with SLVT cells alone (about 11.8 ps a cell), and repairs on estimated
  wires. A fixed placement leaves only removal and trimming, which the ECO
  did (4,115 to 3,380); the rest is accepted, since release 1.2 is the
  last change of the base layers (record ECO 1, section Hold cells).
- Mutants 10, 15 and 24 of release 1.0's mutation draw have no test: the
  specification defines no difference at the ports for them (reasons in
  the verification notes); mutant 16 stays listed, since the specification
  allows both outcomes. Sign-off's mutation check on the ECO top passes
  with its own draws (26 of 30 and 20 of 20 caught).
- The flow reads the top's outputs 49 to 72 ps worse than sign-off at SS
  (`scan_out[24]`, `[31]`, `[44]`, `[45]` among them): the flow places an
  output budget's reference register at its early arrival and credits the
  shared clock path, sign-off at the data's edge with no credit. The flow
  is the more pessimistic reader.
- Release 1.0's and 1.1's open items below, where the ECO did not touch
  them, hold for release 1.2.

### Targets of release 1.2

Sign-off's own readings for both levels and the project's own checks on
the same layouts, from release 1.2's release run. Limits that differ
between the grades are given as 1.0 GHz / 1.1 GHz. Powers are estimates:
they rest on the SRAM figures and on typical-only SRAM views. Release
1.1's figures are in its record.

| target | limit, 1.0 GHz / 1.1 GHz | release 1.2, 1.0 GHz grade | release 1.2, 1.1 GHz grade |
|---|---|---|---|
| setup at SS, 30 ps uncertainty | 0 ps or more at 1.0 ns / 909 ps | partition +37.6 ps; top +31.1 ps; flat +37.4 ps | partition +37.4 ps; top +3.1 ps; flat +0.4 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +10.2 ps; flat +9.8 ps (+13.4 ps at SS) | partition +9.0 ps; top +10.2 ps; flat +9.0 ps (+21.2 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +488 ps; top +40.0 ps; flat +51.6 ps | partition +468 ps; top +117 ps; flat +114.9 ps |
| scan shift through every chain | every bit out after exactly its chain's length | 13 and 61 chains pass (top chains 0 to 7: 641 or 642) | 13 and 61 chains pass (the same lengths) |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed | both levels passed |
| SLVT share | 32% of cells at most | partition 0.1%; top 7.5% | partition 3.5%; top 18.4% |
| utilization | partition 40% to 58%, top 45% to 65% | 52.4% and 55.5% | 52.1% and 55.8% |
| channels between partitions | 12 um at most | 10.8 um | 10.8 um |
| routing layers | M1-M6 partition, M1-M7 top | both passed | both passed |
| static IR drop, worst rail, at full load | 0.5% / 0.6% partition, 1.9% / 1.8% top | partition 0.47%; top 1.62% (273.9 mW) | partition 0.31%; top 1.52% (300.9 mW) |
| mean clk arrival at the top's registers | within 10 ps of release 1.0's 498.5 ps (SS) and 283.1 ps (FF) | 499.9 ps and 284.8 ps | 505.2 ps and 286.7 ps |
| pins and abstracts | release 1.0's | both levels' LEF abstracts equal to release 1.0's, 604 and 1,928 pins (`make lef-compare`) | the same |
| partition budgets in place | the partition's constraints at every pin of every copy | every pin within (0.4 ps least) | every pin within |
| functional setup exception on the chain inputs | proved with scan_en at 0 | proved at both levels on the ECO's constraints (`make scan-setup-proof`) | proved at both levels |
| `[frozen]`: ports, pins, pin order, outline, placement | unchanged but for the listed exceptions | both levels pass; top 378 listed removals | both levels pass; top 820 listed removals |
| spare cells | 1% of placed cells, every cell within 25 um of a cluster | partition 1.37%, top 6.2%; 22.3 um | partition 1.39%, top 5.6%; 22.2 um |
| idle cell power | 15% of full load | 2.4% (4.31 of 178.8 mW) | 2.4% (4.73 of 196.9 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (50.4 mW) | 28.0% (55.2 mW) |
| edge busy at full load, replay latency | 100%, 10 cycles at most | 100%, 8 cycles in every run | 100%, 8 cycles in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,754 + 32,305 = 127,321 placed cells, 36 SRAMs | 4 x 23,379 + 36,624 = 130,140 placed cells, 36 SRAMs |
| outline | 13,908 um2 partition, 162,590 um2 top (bounding box) | 13,907 and 162,590 um2 | 13,907 and 162,590 um2 |

## Release 1.1: closed and open

### Targets of release 1.1

Sign-off's own readings for both levels and the project's own checks on
the same layouts, from release 1.1's release run of 17f8d04. Limits that differ between the
grades are given as 1.0 GHz / 1.1 GHz. Powers are estimates: they rest on
the SRAM figures and on typical-only SRAM views.

| target | limit, 1.0 GHz / 1.1 GHz | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|---|
| setup at SS, 30 ps uncertainty | 0 ps or more at 1.0 ns / 909 ps | partition +150 ps; top +31.6 ps; flat +21.2 ps | partition +37.0 ps; top +17.6 ps; flat +14.7 ps |
| hold at FF, 8 ps uncertainty | 0 ps or more | partition +9.7 ps; top +8.9 ps; flat +9.8 ps (+5.1 ps at SS) | partition +8.9 ps; top +9.6 ps; flat +9.0 ps (+25.4 ps at SS) |
| scan shift at 100 MHz, setup at SS | 0 ps or more | partition +488 ps; top +44.6 ps; flat +66.1 ps | partition +468 ps; top +121 ps; flat +118 ps |
| scan shift through every chain | every bit out after exactly its chain's length | 13 and 61 chains pass | 13 and 61 chains pass |
| ring clock 100 MHz, asynchronous | listed crossings | both levels passed | both levels passed |
| SLVT share | 32% of cells at most | partition 0.1%; top 8.0% | partition 3.5%; top 21.1% |
| utilization | partition 40% to 58%, top 45% to 65% | 52.1% and 55.3% | 51.8% and 55.6% |
| channels between partitions | 12 um at most | 10.8 um | 10.8 um |
| routing layers | M1-M6 partition, M1-M7 top | both passed | both passed |
| static IR drop, worst rail, at full load | 0.5% / 0.6% partition, 1.9% / 1.8% top | partition 0.47%; top 1.62% (274.2 mW) | partition 0.31%; top 1.52% (301.1 mW) |
| mean clk arrival at the top's registers | within 10 ps of release 1.0's 498.5 ps (SS) and 283.1 ps (FF) | 498.5 ps and 283.1 ps | 504.4 ps and 286.2 ps |
| pins and abstracts | release 1.0's | netlists and DEFs byte for byte (`make release-compare`) | both levels' LEF abstracts equal to release 1.0's, pin for pin and shape for shape (`make lef-compare`) |
| partition budgets in place | the partition's constraints at every pin of every copy | not a check of this grade: 1,123 pins outside (open) | every pin within, 16.3 ps least margin |
| functional setup exception on the chain inputs | proved with scan_en at 0 | none in this grade | proved at both levels (`make scan-setup-proof`), which finds a difference with scan_en free |
| idle cell power | 15% of full load | 2.4% (4.29 of 179.1 mW) | 2.4% (4.68 of 196.9 mW) |
| one group streaming, three parked | 40% of full load | 28.2% (50.5 mW) | 28.0% (55.2 mW) |
| edge busy at full load, replay latency | 100%, 10 cycles at most | 100%, 8 cycles in every run | 100%, 8 cycles in every run |
| size | about 112,000 placed instances, 36 SRAMs | 4 x 23,402 + 30,180 = 123,788 placed cells, 36 SRAMs | 4 x 23,027 + 34,804 = 126,912 placed cells, 36 SRAMs |
| outline | 13,908 um2 partition, 162,590 um2 top (bounding box) | 13,907 and 162,590 um2 | 13,907 and 162,590 um2 |

### 1.1 GHz grade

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

Closed in release 1.1 (record
[1.1 GHz grade: chain crossings, correlation and hold cells](runs/grade1100_crossings.rst)):

- The partition's budgets hold in place. The functional mode of both levels
  no longer times setup into the partitions' chain inputs, since `scan_en`
  is held at 0 there (`make scan-setup-proof` proves that no register and
  no output then depends on them); their hold stays timed, and the shift
  mode times them at 100 MHz. The partition's budgets were derived again
  from the final top. `make partition-budgets GRADE=1100` passes at every
  pin of every copy at both corners (191 pins outside before, by up to
  20.4 ps), with at least 16.3 ps to spare (the status outputs' hold at
  FF; chain-input hold 18.6 ps, chain outputs 62.7 ps); it is one of the
  grade's own checks in `make signoff`. Sign-off's crossing search takes
  the exception's ports for asynchronous inputs, so the top's configuration lists them as a crossing
  of scheme `other`, with the reason. The scan structure, the chains as
  the parent sees them and the clock tree did not change.
- The flow's last timing of the top reads what sign-off reads: its last
  extraction now runs in OpenROAD from the final DEF, and every extraction of
  the grade gives the cut layers their via resistance (the platform's RC
  settings give it in kOhm where the database takes ohm). On sign-off's
  worst 20 setup and hold ends at both corners the largest difference is
  3.2 ps (8.1 ps before), and the top's hold at FF has 9.6 ps in hand in
  sign-off (0.83 ps before).
- Hold cells are judged at both corners; the ECO removes the chains that
  neither corner needs (227 cells on the final layout).
- Three draws of the DRC deck on each level of the grade.
- Both levels signed off with `--release` from a clean checkout.

Open or weak in the 1.1 GHz grade:

- The top carries 4,115 hold cells (362.8 um2), 635 more than before the
  change, although the classes that the budgets caused emptied (scan port to
  partition 162 to 2, partition to port 159 to 0): port to register grew by
  711 and register to scan input by 294 cells. The cause was not isolated.
  115 cells (9.3 um2) still lie on paths that neither corner needs, as
  judged on the final extraction after the ECO had judged on its own.
- The top's ports of the partitions' chain outputs read worse in the flow
  than in sign-off: `scan_out[24]`, `[31]` and `[44]` by about 69 ps in
  setup at SS, `scan_out[45]` by 35.8 ps at FF. The flow is the more
  pessimistic, and the cause was not found.
- The scan setup proof's netlist cut recognizes single-bit connections of
  the scan inputs only; today's netlists have no other form.
- The top's SLVT share is 21.1% of the 32% allowed. The four-state
  reset check runs on the RTL, which the grades share, with the locked
  bench's fixed 1 ns clock.
- Release 1.0's open items below hold for the grade too.

### 1.0 GHz grade (release 1.0)

Release 1.0 was commit b45eb03. The 1.0 GHz grade builds its final netlists
and DEFs byte for byte (`make release-compare`, against
runs/release_1.0.sha256), and the release run of 17f8d04 signed off both of
its levels with `--release`. `make views` writes the hand-off views into
`build/views/tle_lane_group/` and `build/views/duranta_tle/`: LEF abstracts
(the top's with the notch free on every layer), GDS (the top's is the merged
GDS that DRC and LVS judged), Liberty at SS, TT and FF, netlists, SPEF and an
SDC for each mode, each folder with a README of its files. `make views-check`
reads every view back and holds the top's timing model to its own timing at
every port (within 5 ps). The integration notes say how to use them and what
the timing model leaves out.

Closed in release 1.0: both levels signed off from one clean checkout; R
stalls at full load tested request by request, with the recovery rule in the
specification; hold cells at the top down from 4,534 to 1,241 (run record
[runs/duranta_tle_hold.rst](runs/duranta_tle_hold.rst)); flat setup at SS up
from +6.7 ps to +21.2 ps; three draws of sign-off's DRC deck on each level,
all clean; the floorplan IR run's gap to sign-off explained
([runs/top_ir_factor.rst](runs/top_ir_factor.rst)); hand-off views of both
levels.

Open or weak in the 1.0 GHz grade, which is not rebuilt differently:

- Release 1.0's layout has 1,123 pins of the four partition copies outside
  the partition's own budgets (`make partition-budgets` on it, record 1.1 GHz
  grade: chain crossings, correlation and hold cells). Its top sign-off and
  flat timing pass these paths in place, but the partition's own sign-off
  does not judge the context that the copies have.
- The flow's last timing of its top differs from sign-off's by up to 15.9 ps
  on sign-off's worst 20 ends (hold at SS on `u_group3/scan_in[5]`); its
  flow keeps the layout tool's own extraction, since its layout must not change.
- Four mutants survive the mutation check, with reasons in
  doc/verification.rst, and neither a test nor a finished proof for any of
  them (two proofs were undecided at 900 s to 2,400 s, so
  `make mutant-proofs` fails and gates nothing).
- The top's hold at FF has 8.9 ps in hand and flat hold at SS 5.1 ps; IR at
  the top uses 1.62% of its 1.9% share, and the floorplan IR run reads about
  1.2 times sign-off's drop only with the partitions' load at their pins'
  middles.
- The deck samples about a fifth of the windows in each draw.
- The top's timing model carries no derate on its clock-to-output arcs and
  no credit for shared clock paths; the scan ports of groups 2 and 3 leave
  the south edge, which the requirements leave open; the total of placed
  cells is above the estimate of about 112,000.
- The RTL was frozen at 043b52a and did not change since.

CI (`.ci/run`, which calls `make ci`) passed on a fresh clone of 17f8d04
with no `HOME` set: 8 passed, 0 failed, in 15 minutes 14 seconds. With the
ECO's lock and bench added it passed on a fresh clone of c55b1d8 with no
`HOME`: 9 passed, 0 failed, in 19 minutes 50 seconds.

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
| `make scan-setup-proof`, `make timing-correlation` | the proof of the functional setup exception on the chain inputs (other grades; `make signoff` runs it and `make partition-budgets`), and the top's worst ends as the flow and a sign-off run read them |

Release 1.2's ECO has targets of its own, which leave the released builds as they are:

| command | what it does |
|---|---|
| `make eco-sources`, `make eco-starts` | the patched copies of the RTL and testbench; each level's start, copied from its release's final database once the release compare passes |
| `make eco1-tle_lane_group`, `make eco1-views-tle_lane_group` | the partition's ECO (spare clusters) and its views |
| `make eco1-duranta_tle` | the top's ECO: patched synthesis, plan, edits, spares, routing, repair, extraction |
| `make eco1-signoff` | both ECO levels, sign-off of each with its ECO configuration, and `make eco1-checks`, every own check on the ECO layouts |
| `make eco1-nets-duranta_tle`, `make eco1-frozen-list`, `make eco1-spare-table` | the nets rerouted beyond the ECO's own against its 1% target, the removed cells into the frozen exceptions, the spare map of the integration notes |

Release 1.3's ECO 2 has targets of its own in the same way:

| command | what it does |
|---|---|
| `make eco2-sources`, `make release-compare-1.2` | the copies of the RTL and testbench with ECO 1's and ECO 2's patches; the grade's release 1.2 files against `runs/release_1.2.sha256` |
| `make eco2-duranta_tle` | the top's metal-only change: edits, the changed nets routed alone, the final database, its extraction and timing |
| `make eco2-candidates` | each candidate tap of the 1.1 GHz descriptor check as a whole ECO run in a folder of its own |
| `make eco2-signoff` | the partition's release 1.2 sign-off, the ECO 2 top's sign-off, and `make eco2-checks`, every own check on the ECO 2 layouts |
| `make eco2-nets`, `make eco2-paths`, `make eco2-spares-unlisted` | nets and layers changed against the start, the named ends and paths on start and final, the spare check seen to fail with a used spare left out of the list |
| `make eco2-configs`, `make eco2-spare-table`, `make eco2-picture` | the ECO 2 configurations, the page of used spares, the picture with the used spares |

Every target takes `GRADE=1100` for the 1.1 GHz grade, which builds into
`build/grade1100/`; without it they build release 1.0.
