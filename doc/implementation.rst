Duranta-TLE implementation notes
================================

Duranta-TLE is built in ASAP7 at 1.0 GHz in two levels. The lane-group
partition ``tle_lane_group`` is hardened once and placed four times
(``u_group0`` to ``u_group3``) in the top ``duranta_tle``. Both levels are
synthesized and placed at the slow corner with the kit's SS libraries of
three threshold voltages and the typical-only SRAM views. From the clock tree
on, the partition is repaired at SS and FF together, and sign-off times SS,
TT and FF. ``make`` runs every step, and the Tools page beside the tool
scripts says which tool runs which step.

Flow
----

Synthesis keeps every module as a level of hierarchy and keeps registers by
name, so that scan insertion can find the synchronizers and the equivalence
checker can pair registers. Layout then runs in stages, each of which saves a
database and a DEF in ``build/<level>/``:

============ ================================================================
stage        what it does
============ ================================================================
floorplan    core from the synthesized area, SRAMs placed by query, taps,
             power grid, pins, plain flops swapped for scan flops
place        global placement, chains stitched by location, buffer trees
             (``scan_en`` among them), repair, detailed placement
check        the placed design held to the floorplan and scan targets
equivalence  the placed netlist against the RTL, with ``scan_en`` at 0
clock tree   port buffers, the trees of ``clk`` and ``ring_clk``, the SRAM
             clocks on the trunk, chains reordered by clock leaf, repair at
             SS and FF
global route routes on M2 to M6 and repair on the routed wires
route        detailed route and the antenna check
fill         filler cells, the netlist and extraction
eco          the last slew, setup and hold misses on extracted wires, the
             final database, DEF, netlist, SPEF and GDS
views        LEF abstract, Liberty at SS, TT and FF, netlist, SPEF and GDS
============ ================================================================

``make ci-flow`` takes the partition from RTL to a checked placement, and
``make early`` runs the early sign-off of both levels. ``make tle_lane_group``
goes on to the partition's hand-off views. From the clock tree on, a stage of
the partition runs again only when the checksum of its inputs changes (the
``*.sum`` files beside the databases), so a touched file or a fresh checkout
with the same content redoes nothing.

Partition floorplan
-------------------

The partition is a rectangle sized from the synthesized area at 46%
utilization. At ``LAYOUTS`` = 8 synthesis gives 6,099 um2, of which the eight
staging SRAMs (16.72 x 21.6 um each) take 2,889 um2, so the core needs
13,259 um2.

The width is set by the SRAM rows rather than by the area. Each row holds
four banks in two facing pairs around 16 um pin channels, and the gap between
the pairs must hold rows of at least 14 um beside the 2 um keep-outs, because
shorter rows get no tap cells. That is 4 x 16.72 + 2 x 16 + 14 + 2 x 2 =
116.9 um, which we round to 118.368 um on the 0.432 um step that keeps the
SRAM pins on the M5 tracks. The height then follows from the area, 112.32 um
on the 2.16 um step (eight rows) that keeps the SRAM edges on the M4 tracks.
The die adds 0.432 um at the west and east and 2.16 um at the north and
south, which gives 119.232 x 116.64 um.

============================= ==============================================
item                          placement
============================= ==============================================
staging set 0                 row along the north core edge
staging set 1                 row along the south core edge
bank b of both sets           column b, columns 0 and 1 flush with the west
                              edge and 2 and 3 with the east edge
orientation by column         MY, R0, MY, R0, so each pair faces its channel
keep-out around each SRAM     2 um, no standard cells
``edge_*`` pins               east edge, M4
all other pins                west edge, M4, clear of the SRAM rows
signal layers                 M2 to M6
============================= ==============================================

The band between the rows holds the fill port and permuter in the west, the
reader, corner turn and butterfly in the middle and the skew registers in the
east. The placer finds that order from the pins, so no region is fenced.

The grid has M1 and M2 rails, M5 straps (0.12 um wide) and M6 straps
(0.288 um wide) at a 5.4 um pitch, and supply pins on M6 that the top's M7
straps reach. M5 straps cross the SRAMs and connect to their M4 supply
stripes. Tap cells stand at most 25 um apart in every row, inside the 30 um
that sign-off allows.

Clocks
------

Both levels have the same clocks. The partition's ``clk`` is the gated clock
of its group, created at the partition's port.

============== ================ ==============
clock          func period (ps) shift (ps)
============== ================ ==============
``clk``        1000             10000
``ring_clk``   10000            10000
============== ================ ==============

Every clock has 30 ps of setup and 8 ps of hold uncertainty, and cells and
nets have derates of 5% early and late. The SRAMs get 10% because their views
are typical only. The two clocks are asynchronous to each other. Times in the
constraints are in ps and capacitances in fF.

Port budgets
------------

A budget is the share of the clock period that the outside takes, counted
from the mean clock arrival at the registers. The top's budgets are fixed by
the specification's limits. The partition's are derived here from the top.

Every partition input is registered just inside its pin and every output
comes from a register, so the partition needs little time at its ports. The
top needs more, because a ``stat_*`` output travels to the group gates near
the clock root, up to about 450 um from group 3, and the fill links fan out
along the whole west edge. We give the outside 500 ps of each 1000 ps cycle.
For an input this covers the top's clock-to-output (about 60 ps at SS), up to
300 ps of buffered wire and 100 ps of skew between the top's registers and the
partition's. The partition keeps 470 ps after the 30 ps uncertainty, of
which a pin-to-register path uses about 100 ps.

``edge_*`` leaves the partition for the top's port buffers in the 6 um strip
east of the partition column, and the top's own limit on ``edge_*`` is
350 ps. The partition's budget adds 100 ps for the port buffer, the short
wire and the skew between levels.

=================== ======== ========== ========== =========================
ports               clock    budget ps  min ps     reason
=================== ======== ========== ========== =========================
``fill_*``          clk      500        0          spine register to pin
``replay_*``        clk      500        0          scheduler register to pin
``stat_*``          clk      500        0          pin to the group gates
``edge_*``          clk      450        0          top limit 350 + 100
``ring_in_*``       ring_clk 4500       0          as the top's ring ports
``ring_out_*``      ring_clk 4500       0          as the top's ring ports
test and scan ports clk      500        0          as the top's other ports
``scan_in[12]``,    ring_clk 500        0          chain 12 is on ring_clk
``scan_out[12]``
``rst_n``,          clk      500        0          asynchronous, bounded
``ring_rst_n``
=================== ======== ========== ========== =========================

A minimum of 0 leaves the hold margin at the top's clock-to-output. Inputs are
driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF (``edge_*`` 5 fF), as
at the top. In shift mode every port has 4.5 ns of the 10 ns period and a
10 fF load.

The top's budgets, from its limits, are 500 ps for the descriptor and AXI4
ports, 400 ps for ``replay_req`` and ``replay_ready``, 350 ps for ``edge_*``,
4.5 ns of ``ring_clk`` for the ring and 500 ps for the rest.

Exceptions
----------

Each exception has its reason beside it in the constraints. In short:

* Both resets assert asynchronously and are released through the reset
  synchronizers, so their paths have no hold check and a bound of 2 ns. That
  bound also covers a path that the timer follows through the synchronizers'
  test bypass (``test_mode ? rst_n : stage2``). Synthesis builds the bypass
  as one complex gate with a consensus term, and case analysis on
  ``test_mode`` cannot cut it. ``rst_n`` is held for at least 16 cycles, so
  two are safe.
* ``ring_out_valid`` comes straight from a register at both levels, which
  the ring reset clears at its first ``ring_clk`` edge, so no path runs from
  ``ring_rst_n`` to that output.
* Paths between ``clk`` and ``ring_clk`` pass the ring handshake's two-flop
  synchronizers, or carry address and data that stay still while they cross.
  Each direction is bounded to 1 ns and has no hold check. There are no clock
  groups.

In functional mode ``test_mode`` is held at 0, and ``scan_en`` too, except in
the flow's own timing, which leaves ``scan_en`` free so that shift paths get
their hold repair with the functional ones. The shift mode holds both at 1.

Scan
----

Every flop is a scan flop except the two-flop stages of ``tle_sync`` and
``tle_reset_sync``, whose instances synthesis lists for the flow. ASAP7 has
no scan flop with an asynchronous reset, which is why all other flops reset
synchronously. The plain ``DFFHQNx*`` flops are swapped for ``SDFHx*`` of the
same size and threshold voltage after the floorplan. ``SDFH`` has only ``QN``
and stores what ``DFFHQN`` stores, so no logic changes, and each chain
inverts at every stage.

After global placement each clock's scan flops are sorted from south to north
and cut into balanced bands. Each band is one chain, which runs east along its
northern half and back west along its southern half, so that both ends lie
near the west edge with the scan ports. ``scan_en`` gets its buffer tree from
the placement repair. Once the clock tree stands, each chain is reordered so
that the flops of one clock leaf follow each other (see the clock tree below).

============ ======== ======= =====================================
chains       clock    ports   flops each at ``LAYOUTS`` = 8
============ ======== ======= =====================================
0 to 11      clk      0-11    499 or 500
12           ring_clk 12      40
============ ======== ======= =====================================

The floorplan check traces every chain from ``scan_in`` to ``scan_out`` and
fails if a chain mixes clocks, exceeds 1,000 flops, is out of balance by more
than one flop, or leaves a scan flop out.

Size and timing of the partition
--------------------------------

Cell counts are from synthesis with scan flops not yet inserted, and
instances from the placed design, taps and repair buffers included. Slack is
setup at SS with ideal clocks, OCV derates and uncertainty after placement
repair, with ``scan_en`` free so that its paths count too. With ``scan_en``
held at 0, as in sign-off's functional mode, the worst slack at
``LAYOUTS`` = 8 is +137 ps.

========= ============ ============ =========== ============ ==============
LAYOUTS   synthesized  placed       utilization worst slack  die (um)
          cells        instances    placed      placed (ps)
========= ============ ============ =========== ============ ==============
4         20,695       23,677       50.3%       +121         119.2 x 116.6
8         20,990       23,967       50.6%       +123         119.2 x 116.6
16        22,764       25,966       50.6%       +124         119.2 x 121.0
========= ============ ============ =========== ============ ==============

At ``LAYOUTS`` = 8 fewer than 0.5% of the cells are SLVT, far inside the 32%
allowed.

Partition clock tree
--------------------

The tree of ``clk`` is built from BUFx12f cells under a BUFx24 root, with its
wires priced on M5 (19 ohm/mm against the 51 that the platform assumes for
clock wires). A leaf drives at most 24 clock pins within 30 um. The builder
balances the four gated skew groups of ``u_skew`` against the ungated
registers, and we bound its skew to 30 ps, because the port budgets count from
the registers' mean arrival and sign-off holds every register on a port path
within 50 ps of that mean. ``ring_clk`` gets a small tree of its own (4
buffers for 44 registers).

The staging SRAMs are taken off the tree while it is built, since each clock
pin loads 25 fF and the builder would give them a macro tree of their own.
Afterwards each set gate is sized to ICGx8DC, moved to the middle of its SRAM
row and hung on the net of the root buffer, and each SRAM clock pin gets a
BUFx12f of its own in the pin channel beside it. The SRAMs then see the clock
about 40 ps (SS) and 20 ps (FF) before the registers' mean. The early clock
costs the paths into the SRAMs little, spares hold cells on their inputs
(50 ps of hold) and gives the read (218 ps) the time back. Behind a register
leaf they were clocked up to 69 ps late, and hold repair needed 2,955 cells in
place of 2,213.

Once the tree stands, each scan chain is reordered so that the flops of one
clock leaf follow each other, in the order that the location stitching gave
them. A shift between two leaves sees the skew and derates of two branches,
while one within a leaf shares its clock path. The 13 chains keep their flops
and cross between leaves 561 times, and the hold cells at this stage fell from
1,865 to 726.

Every port gets a BUFx4 before the tree, since sign-off wants a buffer at each
port that switches. Repair then runs at SS and FF together, with 20 ps of
setup margin and 10 ps of hold margin. The hold margin covers the 4 to 6 ps
that hold loses in flat timing at the top. Hold repair may use the kit's HB
delay cells, which the platform's pattern for small cells bars elsewhere.

At sign-off the clocks are as follows. Arrival is the registers' mean, midway
between early and late. Skew is the largest between related registers, and
the port registers lie within 8.9 ps of the mean at every corner. The worst
clock slew at a register is 24.7 ps at TT, against 60 ps allowed.

============ ============= ============= ============= =========== ==========
clock        arrival SS    arrival TT    arrival FF    skew (ps)   buffers
             (ps)          (ps)          (ps)
============ ============= ============= ============= =========== ==========
``clk``      224           158           122           17.5        303 + 8
``ring_clk`` 66            47            36            under 1     4
============ ============= ============= ============= =========== ==========

Partition routing
-----------------

Signals route on M2 to M6, and clock nets that reach no register on M4 to M6.
The first global route ends with no overflow and uses 17% of the tracks, so we
cut no layer's capacity. Its tightest place, at the pin corner of bank 2 of
set 1, asks 115% of what detailed routing can fill, and 1.3% of the die lies
above 100%. Detailed routing still ends clean in six passes. ASAP7 has no
antenna rules, so the antenna step only checks. Every gap in the rows is then
filled with plain filler cells of the three flavours, and the taps stay.

The ECO stage reads the extracted wires at both corners, takes the fillers
out, repairs slew, setup (10 ps margin) and hold (5 ps margin) where they
miss, routes the touched nets again and fills. On the last layout it added
15 hold cells. The GDS is streamed from the final DEF with KLayout and the
platform's layer map. The cells' own layouts are placed as instances and the
SRAMs stay empty cells, since the kit has no layout for them.

========================================= ==================================
figure at sign-off                        value
========================================= ==================================
cells, taps, fillers                      23,566, 2,020, 192,768
cell area, utilization                    3,975 um2, 52.1%
port buffers, hold cells                  597, 618
setup slack SS, TT, FF                    +175, +279, +329 ps
hold slack SS, TT, FF                     +34, +19, +12 ps
wire, vias                                201,974 um, 265,729
router violations, deck markers           0, 0
========================================= ==================================

Partition views
---------------

``make tle_lane_group`` writes the hand-off views to
``build/tle_lane_group/views/``. The LEF abstract blocks every layer up to M6
over the die and keeps the pins and the M6 supply pins. The netlist, the SPEF
and the GDS are those of the final layout.

Each Liberty view is written in a session that holds its corner alone, because
with several corners loaded the fast view takes the slow clock-to-output. The
views' constraints are the functional ones without ``set_driving_cell``, which
would add the slow library's input buffer to every arc, and with ``scan_en``
free, so that the top times the shift paths too. As an example, ``clk`` to
``edge_data[0]`` rising takes 348 ps at SS, 242 ps at TT and 182 ps at FF in
the first entry of its table (the sharpest clock, the lightest load).

Top floorplan
-------------

The top is an L-shaped die, 312.336 x 520.56 um across, with the south-west
quadrant (156.384 x 261.36 um) left for the network-on-chip. All sizes lie on
the partition's 0.432 um and 2.16 um steps.

The four partitions stack along the east edge, group 0 at the north, with
channels of 10.8 um (the limit is 12 um). Their column is 4 x 116.64 +
3 x 10.8 = 498.96 um tall, which leaves 8.64 um above and below inside the
core. From west to east the east half holds the 30.24 um spine strip, the
partitions (119.232 um) and the 6.048 um strip for the ``edge_*`` port
buffers.

The landing buffer's four 64x256 SRAMs sit in the north-west quadrant, between
the AXI4 ports on the west edge and the head of the spine at the quadrant's
south-east corner. Each pair faces a 16 um pin channel (MY then R0), pair 0
above pair 1, 10.8 um from the quadrant's east side.

============================= ==============================================
ports                         edge
============================= ==============================================
``desc_*``, ``m_axi_*``       west, above the notch, M4
``edge_*``                    east, M4
``clk``                       north, M5, above the middle of the spine strip
``scan_*`` of groups 2 and 3  south, x = 184.2 to 189.1 um, where the spine
(chains 35 to 60)             strip meets the partitions, M5
all others                    north, M5
============================= ==============================================

The scan ports of groups 2 and 3 leave the south edge, next to group 3's
``scan_*`` pins on its west side. In the functional mode
sign-off gives every port 500 ps outside, scan ports too, and from the north
edge the wire down to group 3 alone took the rest of the cycle (setup missed
by 56 ps on ``scan_in`` and by 39 ps on ``scan_out``).

Signals route on M2 to M7, over the partitions on M7 alone. The top has
eight chains on ``clk`` and one on ``ring_clk``, and the partitions' chains
pass through to their own ports.

Top power grid and IR
---------------------

The grid repeats the partition's M1 and M2 rails and M5 and M6 straps outside
the partitions. M5 straps cross the landing SRAMs and join their M4 supply
stripes. M7 straps of 0.544 um run at a 5.4 um pitch over the core and at
2.7 um over the partitions, where M7 carries no signals, and reach the
partitions' M6 supply pins. Above them lies an M8 and M9 mesh of 2.0 um
straps, the kit's widest, in VDD and VSS pairs 1.0 um apart (the spacing that
long edges need) at a 6.25 um pitch. Eight pairs fit in a bump pitch, and
one pair in eight is centred under a row (M8) or a column (M9) of bumps, so
that every pad has three straps of its own rail under it. The vias from M6 to
M7 and from M8 to M9 use wider cut pitches than the grid generator's default,
to keep to the kit's via spacing.

The bumps stand on a 50 um grid centred on the die, VDD and VSS in a
checkerboard, wherever the whole 16 um pad clears the notch: 22 VDD and 23 VSS
bumps. Their grid is set in ``flow/duranta_tle.tcl``, and
``make bumps-duranta_tle`` writes the feed points from the floorplan into the
``[power]`` block of the top's sign-off configuration. Each bump feeds its
rail by points every 2 um along the three M9 straps under its pad (1,215
points in all), never over all straps.

Static IR adds over the levels. The specification allows 3% at 1.25 times
full load, which is 2.4% at full load, of which the partition takes 0.5% and
the top 1.9%. ``make ir-duranta_tle`` solves both rails on the placed top at
1.25 times an estimated full load (each partition's cells at its placed
power, the SRAMs at their Liberty power plus their figures, the top's cells
at an input activity of 0.5), fed over the bumps' pads. It solves twice, once
with each partition's power spread over its M6 supply pins and once with it
drawn at the middle of each pin. On the layout of 701a6d9, at 1.25 times its
230 mW estimate, the first reads 1.09% (VDD) and 1.06% (VSS) and the second
1.80% and 1.83%.

Sign-off's ir check reads more than the first figure, for two reasons given
in the run record Top IR: floorplan run against sign-off. Its solver takes
each partition's whole current at one node joined to the middle of each of
its supply pins, where the layout tool spreads it along the pins. On the same
layout and powers the two read 1.56% and 1.64% against 0.93% and 0.94%. Its
load is also higher: 274.5 mW at full load, because it adds each SRAM's
figure to the SRAM's own Liberty power and takes each partition at the
57.1 mW of its own sign-off. The second figure of the floorplan run is the one
to size a grid by: it reads about 1.2 times what sign-off's solver reads at
the same load, so it errs on the safe side.

On the mesh above sign-off read 1.55% (VDD) and 1.62% (VSS) on 701a6d9, and
1.55% and 1.62% again on the layout of a6ab52d (the record run). The mesh before it, 2.0 um
straps at a 10 um pitch with one strap under each pad and M7 at 5.4 um over
the partitions, read 3.01% and 3.18% there. The kit allows no M8 or M9 wire
over 2.0 um, so the pitch had to shrink instead. The first mesh (1.6 um at
25 um, M7 at 10.8 um) read 6% with pad feeds. The floorplan IR run record has
the steps in between.

Top clock structure
-------------------

The clock enters on the north edge above the spine. The four group gates
(``u_gate<g>/u_clock_gate/u_icg``, sized up to ``ICGx8DC``) stand side by
side 8 um below the port, group 0 to the west, and are fixed there at the
floorplan. After placement each gate's enable flop, and the inverter after its
``QN``, move beside it. The scan flops have only ``QN``, so that inverter is
the one cell between flop and gate.

The tree builder then builds the top's tree for its own registers and the
four gated trunks, which run down the spine strip to each partition's ``clk``
pin on its west edge, up to 450 um for group 3. It reads the partition's
insertion delay from the partition's Liberty views (140 ps to 280 ps at SS,
early to late) and balances the top's registers against the partition's.
The landing SRAMs' clock pins are taken off before the tree. Each then gets
a ``BUFx12f`` of its own, fed from the net above the leaf of its nearest
free-running register, so that it sees the clock when its neighbours do
without loading their leaf (hung on the leaf itself, two SRAMs took a leaf's
slew to 67 ps at TT, over sign-off's 60 ps).

=================================== =========== ===========
clock arrival after the tree (ps)   SS          FF
=================================== =========== ===========
mean of the top's registers         500         281
partition ``clk`` pins              278 to 295  154 to 183
landing SRAM clock pins             540 to 549  300 to 309
=================================== =========== ===========

Every input port that a top register captures needs hold delay. Its budget
counts from a register at the mean clock arrival, and at some 300 ps of
insertion delay at FF the 5% derates part that register's early arrival from
the capturing register's late one by about 30 ps, while the path is one input
buffer. Hold repair keeps 10 ps of margin at the clock tree, at global route
and on the extracted wires of the ECO step, and pads no end that meets it
(the router's own padding of such ends, for coupling and variation, is
turned off in the tool hooks). ``make hold-cells-duranta_tle`` lists the hold
cells by the path they pad. On the layout of a6ab52d it finds 1,241 cells
(97.6 um2): 855 on inputs into the top's registers, 168 on scan shifts and
138 on edge outputs. The signed-off layout of 701a6d9, still with that
padding, had 4,534, of which 2,178 lay on edge outputs that meet hold by a
median 40.8 ps without them. The run record Top: hold cells and flat setup
has the classes and runs.

The flow adds constraints of its own to the functional mode, in
``flow/duranta_tle.backend.tcl``:

* ``scan_en`` is left free for hold repair but kept out of setup repair,
  since both sign-off modes hold it constant.
* ``test_mode`` is left free with its own paths cut, so that the reset
  synchronizers' bypass, which lies on the reset paths in the shift mode, is
  repaired too.
* The partitions' reset pins are held to 1.7 ns instead of 2 ns, because the
  partition's views read its reset paths 130 ps to 170 ps shorter than flat
  timing does.
* The scan ports of the top's own chains (``scan_in[0]`` to ``scan_in[7]``
  and ``scan_out[0]`` to ``scan_out[7]``) keep 65 ps in hand, a functional
  output budget that much tighter and a minimum input delay of -65 ps. Flat
  timing counts port budgets from a register at the mean arrival of both
  levels, which at SS lies some 65 ps before the top's own reference, and read
  these ports that much worse for setup at the outputs and for hold at the
  inputs.

Setup repair keeps 100 ps in hand, against 20 ps in the partition, because
flat timing reads the paths into and out of the partitions up to 80 ps worse
than the views do.

An ECO step follows detailed routing (``flow/duranta_tle.eco.tcl``). Global
routing prices the group trunks' long wires well above their extraction
(group 3's clock pin at 265 ps at FF against 187 ps once extracted), so hold
repair there padded the short scan inputs of group 3 by about 70 ps more than
they need, and setup at SS then missed by 42 ps. The ECO extracts the routed
wires, repairs setup in the functional mode as sign-off reads it, then hold,
and routes the nets that changed again. On the layout of a6ab52d setup repair
resized one cell (one endpoint had missed) and hold repair added one cell,
which left setup at +30.4 ps (SS) and hold at +8.9 ps (FF) in the flow's own
timing.

Flat timing
-----------

The top's own timing takes the partition by its Liberty views, which leave
out what lies behind the partition's pins. ``make flat-timing`` times the chip
flat: the top's final netlist and SPEF, and the partition's netlist and SPEF
under each of the four copies, one session for each corner (SS, FF) and mode
(``func``, ``shift``), with the mode's own constraints as sign-off reads
them. It fails where a loaded net has no parasitics or a path misses. Reports
go to ``build/duranta_tle/flat/<corner>/``, with the paths that cross between
the levels in files of their own.

======== ====== ============== ============== =========== ===========
mode     corner setup (ps)     TNS (ps)       hold (ps)   hold TNS
======== ====== ============== ============== =========== ===========
func     SS     +21.2          0              +5.1        0
func     FF     +236.0         0              +9.8        0
shift    SS     +66.1          0              +5.1        0
shift    FF     +444.8         0              +9.8        0
======== ====== ============== ============== =========== ===========

Every path meets, on the layout of commit a6ab52d (the clean run's). The 20
worst setup paths at SS are functional-mode paths of scan ports and one AXI4
input: partition chain tails of groups 1 and 2 to their ``scan_out`` ports on
the north edge (+21 to +49 ps), the south ``scan_in`` ports of group 3 into it
(+42 to +53 ps), and ``m_axi_arready`` into ``u_fetch/burst_entry`` (+48 ps).
The worst hold at SS is ``m_axi_rvalid`` into ``u_landing/pair_full``. On the
signed-off layout of 701a6d9 flat setup was +6.7 ps, on ``u_regs/axi_qos[2]``
to ``scan_out[5]``, which the top's own timing read at +63 ps; the flow now
keeps that difference in hand on the top's own scan ports (above). The layout
before 701a6d9, with all scan ports on the north edge and no ECO step, missed
by 72.4 ps (TNS -1,904 ps) in the functional mode at SS.

Size and timing of the top
--------------------------

Figures of the layout of a6ab52d, which the clean runs rebuilt byte for
byte, from the flow's reports and from sign-off's whole run with
``--record``:

========================= =========================================
figure                    value
========================= =========================================
synthesized cells         16,373 (5,176 flops, 4 SRAMs)
placed cells              30,180, 1,241 of them hold cells (42,501
                          instances with taps, 1,697,719 with fill)
port buffers              1,584 (``BUFx4``)
utilization               55.3% of the 119,922 um2 core (cells, taps and macros)
SLVT share                8.0% of the standard cells
global route overflow     0
router violations         0 (antenna rules: none in the kit)
wire length               469,240 um
setup, func SS            +31.6 ps (``m_axi_arready`` to ``u_fetch/burst_entry``)
output setup, func SS     +101.3 ps (``u_group1/scan_out[10]`` to ``scan_out[32]``)
hold, func FF             +8.9 ps (a scan shift into ``u_gate1/ring_idle``)
output setup, shift SS    +44.6 ps (``rst_n`` to ``replay_ready``)
clock latency, skew       500 ps mean, 25 ps skew; port registers within 15 ps of the mean
static IR                 1.55% (VDD), 1.62% (VSS) at 274.2 mW
========================= =========================================

1.1 GHz grade
-------------

The 1.1 GHz grade is the same block with ``clk`` at 909 ps at SS. Outline,
notch, pins, scan ports and chains, bumps, the outside port budgets in ns
and the mean clock arrival at the top's registers stay as in release 1.0,
so that the parent can take either grade. ``make GRADE=1100`` builds it
into ``build/grade1100/`` with the constraints of ``constraints/grade1100/``
and the settings of ``flow/grade1100/``, which each level's settings file
reads last; the sign-off configurations are ``signoff/tle_lane_group_1100``
and ``signoff/duranta_tle_1100``. Without ``GRADE`` the flow builds the
1.0 GHz grade. The RTL is the same for both grades.

At 909 ps the port budgets in ns leave 91 ps less inside the block. The
grade closes them with these changes, each in the grade's files only:

============================ ==============================================================
item                         1.1 GHz grade
============================ ==============================================================
pins                         placed where release 1.0's floorplan has them
                             (``flow/release_pins.py``), both levels
partition budgets            from the grade's top (``make partition-budgets``), table below
scan chain inputs            no setup check in the functional mode, where ``scan_en`` is
                             held at 0 (``make scan-setup-proof``); hold stays
extraction                   via resistance of the platform's RC settings on every cut
                             layer; the top's last extraction in OpenROAD from its DEF
top hold cells               the last ECO removes chains that neither corner needs
partition hold repair        pads only ends that miss its margin
partition grid               seven extra M5 strap pairs over x = 84 to 118.5 um, where the
                             edge outputs switch every cycle
top grid                     M7 over the partitions at 1.8 um (1.0: 2.7 um), extra M7
                             straps over the spine strip
top hold repair              SLVT buffers alone, whose SS delay is about 1.6 times their
                             FF delay (2.1 to 2.3 for RVT buffers and the kit's delay cells)
top repair                   longer rounds; 30 ps of setup margin on extracted wires
flat timing offsets          10 ps on the top's scan ports (1.0: 65 ps), 8 ps on the hold
                             of the functional inputs
shift reset paths            ``rst_n`` to every output held to 1850 ps in the flow
mean clock arrival           the last ECO may add root delay towards 498.5 ps (SS) and
                             283.1 ps (FF); the signed-off layout needed none
============================ ==============================================================

The partition's budgets of the grade, against the mean clock arrival at its
registers, and what the top of run 26 brings to the four copies (``make
partition-budgets GRADE=1100``, each copy's mean from flat timing):

========================= ============== ================== ======================================
ports                     1.0 GHz (ps)   1.1 GHz (ps)       in place, 1.1 GHz (ps)
========================= ============== ================== ======================================
``fill_*``, ``replay_*``  500            620, min 0         537 at most, 21 at least (FF)
``stat_*``                500, min 0     540, min -20       430 at most, hold needs -4
``edge_*``                450, min 0     540, min -25       478 at most, hold needs 0.4 (FF)
``scan_in[0..11]``        500, min 0     min -60            -41 at least (FF)
``scan_out[0..11]``       500            755                692 at most
========================= ============== ================== ======================================

A chain input is only shifted, never captured, in the functional mode,
because ``scan_en`` is held at 0 there. So that mode has no setup check
from the partitions' chain inputs at either level, and the shift mode times
it at 100 MHz. Without it, the four copies' chain inputs spanned 25 ps to
767 ps after their means, wider than the partition could take between hold
and setup at 909 ps. The partition now pads its own chain heads for inputs
up to 60 ps before its mean. Every pin of every copy lies within the
budgets, with at least 16 ps to spare. Sign-off's crossing search takes an
input with a false path for an asynchronous one, so the top's sign-off
configuration lists the top's chain-input ports into the partitions
(``scan_in`` to ``u_group*.scan_in``) as one crossing of scheme ``other``
in the functional mode, with this reason; the partition's own search sees
no crossing there, since ``scan_en`` at 0 blocks the chain heads.
The grade's runs and their causes are in the run records 1.1 GHz grade:
release 1.0 layouts timed at 909 ps, 1.1 GHz grade: closing timing,
1.1 GHz grade: the top's grid and 1.1 GHz grade: chain crossings,
correlation and hold cells.

Partition with spare clusters, and the top laid out anew
--------------------------------------------------------

The partition that the top holds is release 1.0's layout (release 1.1's in
the 1.1 GHz grade) with the spare clusters of release 1.2. make still builds
the base layout with that release's constraints (``constraints/`` or
``constraints/grade1100/``), compares its final netlist and DEF with
``runs/release_N.sha256``, and only then copies it into ``build/eco1/`` (or
``build/grade1100/eco1/``), where ``flow/tle_lane_group.eco1.tcl`` places
the clusters. Fill is taken out under the planned cells, the clusters are
placed there with every other cell locked, their tie nets are routed, and
fill goes back into the gaps around them. The abstract stays release 1.0's
byte for byte. ``make release-compare`` holds the base layout and the one
with clusters to the checksums of releases 1.0, 1.1 and 1.2.

The top is laid out from the current sources by the stages above, with the
partition's views from ``build/eco1/``. Its constraints are the grade's
(``constraints/grade1000/``, ``constraints/grade1100/``): the chain inputs'
setup exception and the partition budgets that release 1.2 derived. Both
grades now extract with the vias' resistance and run the last extraction in
OpenROAD from the final DEF, as sign-off does, and the eco stage removes the
hold cells that neither corner needs. After its last repair the eco stage
places spare clusters in the free rows (the mix of release 1.2, tie cells of
their own, flops on no chain) and writes the spare map that ``make spares``
and ``make spare-table`` read.

Releases 1.2 and 1.3 changed the released tops by an ECO and by a change of
the metal layers alone. Their rules (``flow/eco1.mk``, ``flow/eco2.mk``),
scripts, plans and patches (``eco/``) stay in the tree but are no longer part
of the build. They run at commit faee27e, and the run records ECO 1 and ECO 2
describe them.
