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

The design is **not signed off**. TARGETS_PLACEHOLDER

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
