Integration notes
=================

Duranta-TLE sits on the west edge of the matrix core's systolic array, between
the core's sequencer, its global buffer and the array. It is a hard macro: an
L-shaped top level ``duranta_tle`` that holds four copies of the hardened
lane-group partition ``tle_lane_group`` (``u_group0`` to ``u_group3``) and
the four landing SRAMs. This page is what the core needs to drop the block
in. Ports and registers are in the interface description, the rules behind
them in the specification, and the layout in the implementation notes.

Unless a figure names another run, the physical and timing figures here come
from release 1.0's layout (commit a6ab52d), which passed the whole sign-off
of both levels; the grade and release sections below give what changed
since. The tables that are read off the current layouts of commit 35b5c18
(pins, clock arrivals, port delays, bumps) are on the pages Duranta-TLE
integration tables, which ``make integration-tables`` writes from the final
DEF, netlist and SPEF and the partition's views.

Connecting the block
--------------------

The array edge is abutted on the east side. Lane ``i`` of ``edge_data`` feeds
array row ``i``. Lane ``i`` of a replay starts exactly ``8 + i`` cycles after
the request, so the diagonal skew that the array needs is already in the
stream, and lanes of groups outside a tile's mask stay invalid with zero data.

The sequencer sends ``replay_req`` at most once every 128 cycles (the block
holds ``replay_ready`` low in between) and every request costs the oldest
descriptor one replay, whether or not its tile could be replayed. A request
that finds nothing to replay leaves the edge invalid and is counted, so the
array sees a gap and the sequencer's schedule stays in step. Software reads
the counters and flags over the ring.

The AXI4 port reads 64-byte beats in eight-beat INCR bursts with one ID. The
block may hold ``m_axi_rready`` low while the landing pair that a beat goes to
still drains, and has at most eight bursts outstanding. At full load (four
groups, two replays a tile) the port is busy in every cycle, so the global
buffer must answer within 56 cycles, and a stall of R longer than about 17
cycles costs the first replay of the tiles after it. ``ARADDR[8:0]``,
``ARLEN``, ``ARSIZE``, ``ARBURST``, ``ARID`` and ``ARLOCK`` are constant, and
``RID`` and ``RLAST`` are not read, so these ports have no timed path.

Outline and pins
----------------

The die is the L below, in um from the die's origin. Its bounding box is
312.336 x 520.560 um, and the south-west notch of 156.384 x 261.360 um is
left for the NoC router. The core is inset by 0.432 um at the west and east
and 2.16 um at the north and south.

============ ====================== ==========================================
corner       x, y (um)              edge from it, counter-clockwise
============ ====================== ==========================================
1            0.000, 261.360         west edge up to corner 2
2            0.000, 520.560         north edge
3            312.336, 520.560       east edge, the array
4            312.336, 0.000         south edge of the east half
5            156.384, 0.000         east side of the notch
6            156.384, 261.360       north side of the notch, back to corner 1
============ ====================== ==========================================

No pin lies on the notch's two sides. Pins are 24 nm wide and 84 nm deep
into the die, on M4 on the west and east edges and on M5 on the north and
south edges. By edge:

======= ================================================ =====================
edge    interfaces                                       span (um)
======= ================================================ =====================
west    descriptor, AXI4 read address and read data      y = 262.2 to 519.2
east    array edge, 16 lanes beside each partition       y = 36.6 to 483.9
north   ``clk``, ``ring_clk``, resets, ``test_mode``,    x = 0.8 to 311.5
        ``scan_en``, replay, ring, scan of the top and
        of groups 0 and 1
south   scan of groups 2 and 3 (chains 35 to 60)         x = 184.2 to 189.1
======= ================================================ =====================

The integration tables give each interface's pin count, edge, layer and
coordinate range. The block uses every layer up to M9: signals route on M2 to
M7, over the partitions on M7 alone, and M8 and M9 carry the supply mesh
under the bumps, so no layer is free for the parent's wires over it.

Clocks
------

``clk`` enters on the north edge at x = 171.516 um, above the middle of the
spine strip, on M5. The four group gates stand 8 um below it. Budgets count
from the mean clock arrival at the registers, which the timer gives after the
clock tree (``make integration-tables``, layout of a6ab52d, functional mode,
derates included):

============== ============ ================ ================
clock          period (ps)  mean at SS (ps)  mean at FF (ps)
============== ============ ================ ================
``clk``        1000         498.5            283.1
``ring_clk``   10000        358.6            211.5
============== ============ ================ ================

The registers that capture the descriptor and AXI4 inputs and launch their
outputs lie within 491 to 514 ps at SS (278 to 294 ps at FF), close to the
mean. The array edge and the partitions' scan ports are launched and captured
inside the partitions, whose ``clk`` pins see the clock at 271 to 289 ps at
SS (152 to 177 ps at FF); the partition's own tree adds its insertion delay
behind its pin (224 ps at SS, 122 ps at FF at the partition's sign-off). The
tables give the mean and range for every interface. The parent should clock
the registers that talk to the block at the block's mean arrival, since every
budget below is counted from it.

Port budgets
------------

Each budget is the share of the period that the parent takes outside the
block, counted from the block's mean clock arrival. The minimum is 0 on every
port: the block meets hold for an input that changes at the mean clock arrival
itself, and holds each output until then. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF (``edge_*`` 5 fF) in the
constraints.

======================================== ========== ============ ============
ports                                    clock      func (ps)    shift (ps)
======================================== ========== ============ ============
``desc_*``, ``m_axi_*``                  clk        500          4500
``replay_req``, ``replay_ready``         clk        400          4500
``edge_valid``, ``edge_data`` (out)      clk        350          4500
``ring_in_*``, ``ring_out_*``            ring_clk   4500         4500
scan ports of chains 8, 21, 34, 47, 60   ring_clk   500          4500
other scan ports, ``rst_n``,             clk        500          4500
``ring_rst_n``
======================================== ========== ============ ============

After the tree the timer counts a budget from a reference register whose
midway arrival is the mean: at SS its late arrival is 538.9 ps and its early
one 458.1 ps, at FF 305.3 ps and 260.9 ps. An input of the descriptor or AXI4
port may therefore arrive up to 1038.9 ps after the launching edge at the
``clk`` port at SS, and an ``edge_*`` output is taken by the parent up to
1108.1 ps after it. The integration tables list these times for every
interface, mode and corner, with the worst setup slack at SS and hold slack
at FF. In the shift mode ``test_mode`` and ``scan_en`` are held at 1 and the
shift clock is 100 MHz. ``test_mode`` and ``scan_en`` are not timed in either
mode, since each mode holds them constant.

Resets
------

============== ======================== ======================================
reset          minimum assertion        notes
============== ======================== ======================================
``rst_n``      16 ``clk`` cycles        asynchronous assert, released through
                                        the block's synchronizer; also ARESETn
``ring_rst_n`` 4 ``ring_clk`` cycles    asynchronous assert, released through
               (40 ``clk`` cycles)      the block's synchronizer
============== ======================== ======================================

The two resets need no order between them. Each clock must run while its
reset is asserted, because every flop but the synchronizers resets
synchronously. While ``rst_n`` is asserted ``desc_ready``, ``replay_ready``,
``m_axi_arvalid`` and ``m_axi_rready`` are low from the first moment and every
clock gate is open. After ``ring_rst_n`` rises, the ring nodes take bytes from
the third or fourth ``ring_clk`` edge, so the ring master leaves three
``ring_clk`` cycles before its first byte. The first replay request after
``rst_n`` is released finds no tile and counts as ``NO_TILE``. Both resets are
bounded to 2 ns from their ports in the functional mode, with no hold check.

Configuration ring
------------------

The ring runs on ``ring_clk`` at 100 MHz, asynchronous to ``clk``. It carries
one byte a cycle through the top's node (node 0), groups 0 to 3 (nodes 1 to
4) and back through node 0 to ``ring_out``, in four-byte frames. Only one
frame may be in flight: the master sends the next request after the last
response has left ``ring_out``. The ring bytes have no handshake and
``ring_out_valid`` comes straight from a register. The registers and the
frame format are in the interface description.

Scan test
---------

In scan test ``test_mode`` is 1, which bypasses the reset synchronizers and
opens every clock gate, and ``scan_en`` is 1 during shift. Each chain holds
flops of one clock and ends at its own ports ``scan_in[n]`` and
``scan_out[n]``, and each chain inverts at every stage. The lengths were
traced and a pattern shifted through every chain on the final netlists of
both grades of 35b5c18 (``make scan-shift-duranta_tle``), which agree:

=================== ========== ========= ========================= ==========
chains              clock      count     flops each                ports on
=================== ========== ========= ========================= ==========
0 to 7              clk        8         643 or 644                north
8                   ring_clk   1         57                        north
9 to 20 (group 0)   clk        12        499 or 500                north
21 (group 0)        ring_clk   1         40                        north
22 to 34 (group 1)  as group 0 13        as group 0                north
35 to 47 (group 2)  as group 0 13        as group 0                south
48 to 60 (group 3)  as group 0 13        as group 0                south
=================== ========== ========= ========================= ==========

Group g's chains start at ``9 + 13g``, and its last chain (21, 34, 47, 60) is
on ``ring_clk``. No chain exceeds 1,000 flops.

Supply
------

The supply comes from bumps on a 50 um grid centred on the die, columns at
x = 31.168 to 281.168 um and rows at y = 35.28 to 485.28 um, VDD and VSS in a
checkerboard, wherever the whole 16 um pad clears the notch: 22 VDD and 23
VSS bumps. Under each pad lie three M9 straps of its own rail, and each rail
is fed over its pads by points every 2 um along those straps, 594 points for
VDD and 621 for VSS, as the ``[power]`` block of the top's sign-off
configuration lists them (``make bumps-duranta_tle``). The integration
tables give the bump map. The M8 and M9 mesh has 2.0 um straps in VDD and
VSS pairs at a 6.25 um pitch, one pair in eight centred under each bump row
(M8) and column (M9), and M7 straps at 5.4 um over the core and 2.7 um over
the partitions join it to the partitions' M6 supply pins.

Static IR adds over the levels. The specification allows 3% at 1.25 times full
load, which is 2.4% at full load, of which the partition takes 0.5% and the
top 1.9%. Sign-off read the following at its full load of 274.5 mW, each
partition at the 57.1 mW of its own sign-off run:

================================ ============= ============= ===================
drop per rail                    VDD           VSS           run
================================ ============= ============= ===================
top, bumps to the partition pins 1.55%         1.62%         top sign-off,
                                 (10.9 mV)     (11.4 mV)     a6ab52d
partition, inside                0.47%         0.47%         partition sign-off,
                                                             634dd1a
both levels at full load         2.02%         2.09%         sum
both levels at 1.25 times        2.53%         2.61%         scaled
left of the 3% for the parent    0.47%         0.39%         at 1.25 times
================================ ============= ============= ===================

So the package and the parent's grid up to the bumps may drop at most 0.39%
of the supply (2.7 mV) on VSS and 0.47% (3.3 mV) on VDD at 1.25 times full
load. The worst points lie at the middle of the partitions' M6 supply pins.
The floorplan IR run reads a different figure, for the reasons in the run
record Top IR: floorplan run against sign-off.

Power
-----

At the typical corner the block draws about 179.1 mW at full load, 4.29 mW
(2.4%) in idle with both clocks running and no traffic, and 50.5 mW (28.2%)
with one group streaming and three parked (``make power`` on the final
netlists and SPEF of a6ab52d, in the clean run). These are estimates: they rest on the SRAM
figures (2.5 mW for a 128x64 and 6 mW for a 64x256 while enabled, 0.1 mW
disabled) and on typical-only SRAM views. Sign-off's power check counts each
SRAM's figure on top of its Liberty power and each partition at its own
run's 57.1 mW, which gives the 274.5 mW that its IR check used.

Hand-off
--------

``make views`` writes the hand-off views from the final databases into
``build/views/tle_lane_group/`` and ``build/views/duranta_tle/``, each with a
README that lists its files. It first has the layout's own rules make any of
those databases that is missing; writing the views runs no layout step. The
partition's views are those of its layout with spare clusters, the one that
the top is built with:

=================== ============================================ =============================================
view                ``tle_lane_group``                           ``duranta_tle``
=================== ============================================ =============================================
LEF abstract        signal pins on M4, supply pins on M6,         1,926 signal pins on M4 and M5, supply pins on
                    obstructions up to M6                         M9, obstructions on M1 to M9 over the L only
GDS                 the partition's layout                        the merged GDS that sign-off's DRC and LVS
                                                                  judged, with the partitions' and cells'
                                                                  layouts
Liberty             SS, TT and FF, one corner a session           SS, TT and FF, one corner a session, with the
                                                                  partitions by their own views
netlist             flat cells                                    the partitions as instances of
                                                                  ``tle_lane_group``
SPEF                one file for every corner (the kit has one    one file for every corner
                    rule set)
SDC                 ``func`` and ``shift``                        ``func`` and ``shift``
=================== ============================================ =============================================

The LEF abstract of the top has the bounding box as its SIZE (312.336 x
520.56 um), and every obstructed layer holds exactly the two rectangles of
the L, (156.384, 0) to (312.336, 261.36) and (0, 261.36) to (312.336, 520.56).
The notch, (0, 0) to (156.384, 261.36), holds no pin and no obstruction on
any layer, so the parent's router may use it on every layer. The die marker
of the GDS (235/0) is the L's polygon. The technology LEF has no overlap
layer, so a placer that reads the abstract alone sees the whole box and the
NoC router must be placed into the notch by hand.

Every SDC is written by the timer after the clock tree from the grade's
constraints, with which the level signs off, so that it reads alone:
clocks, case analysis, port budgets as numbers, and each exception with its
reason as a comment. ``make views-check`` reads every view back with
the tool that takes it. It routes a small design over each LEF, reads each
SDC onto the level's netlist and SPEF (the same slack as the source
constraints at SS, TT and FF in both modes), and holds the top's timing model
to the top's own timing at every port, 7,552 setup and hold checks at SS and
FF, within 5 ps. On the layout of a6ab52d the largest difference was 1.68 ps
(FF hold of ``m_axi_rvalid``).

The timing model of the top has three limits that the parent must know. Its
clock-to-output arcs carry no derate, so the parent's 5% cell derates must be
applied to them, as the top applies them to the partition's views. It cannot
carry the credit for the clock path that launch and capture share, so it
reads outputs up to 56 ps more pessimistic than the top does (SS hold of
``desc_ready``). And the bounds that are set with ``-ignore_clock_latency``
(the resets, the ring crossings, ``scan_en`` into ``ring_clk``) are not in it.
The model is written with ``scan_en`` free, like the partition's views.

1.1 GHz grade
-------------

The 1.1 GHz grade (``make GRADE=1100``) is a drop-in for the 1.0 GHz one:
the same outline and notch, the same pins on the same layers and
positions, the same scan ports and chains, the same bumps and the same port
budgets in ps. Its abstracts equal release 1.0's shape for shape (``make
lef-compare GRADE=1100``), and its clock arrives at the top's registers
within 2 ps of release 1.0's mean. What differs is the period, the power
and the drop. Its tables are on the page Duranta-TLE integration tables,
1.1 GHz grade, read off the grade's signed-off layout of commit 296b4d5.

================================ ===================== =====================
figure                           1.0 GHz grade         1.1 GHz grade
================================ ===================== =====================
``clk`` period at SS             1000 ps               909 ps
mean clk arrival, SS / FF        498.5 / 283.1 ps      499.9 / 282.8 ps
SRAM figures enabled             2.5 and 6 mW          2.75 and 6.6 mW
full load (estimate, TT)         179.1 mW              198.3 mW
idle / partial load              4.29 / 50.5 mW        5.05 / 55.9 mW
IR share, partition / top        0.5% / 1.9%           0.6% / 1.8%
partition drop (sign-off)        0.47%                 0.33% / 0.32%
top drop, VDD / VSS (sign-off)   1.55% / 1.62%         1.53% / 1.47%
both levels at 1.25 times        2.53% / 2.61%         2.32% / 2.23%
left of the 3% for the parent    0.47% / 0.39%         0.68% / 0.77%
views                            ``build/views/``      ``build/grade1100/views/``
================================ ===================== =====================

The drop rows are per rail, VDD then VSS, at each grade's own full load
(274.5 mW and 302.1 mW in sign-off), scaled by 1.25 as above; the 1.1 GHz
grade's come from its sign-off runs on the layout of 296b4d5, its powers
from ``make power GRADE=1100`` on the same layout. Its drop is lower than
release 1.0's although it draws 10% more: the top's M7 straps over the
partitions stand at 1.8 um and the partition has extra M5 straps at its
east edge, so the grade leaves the parent more of the 3% than release 1.0
does. The parent should clock the registers that talk to either grade at
the block's mean arrival, as for release 1.0.

Changes since the first release
-------------------------------

Release 1.2 added two top registers, ``ERROR_TAG`` (0x09) and ``REVISION``
(0x0A), described in the interface description, and spare cells at both
levels. Release 1.3 made ``ERROR_TAG`` write-one-to-clear on bit 15, so a
driver that cleared it by writing any value must now write bit 15 at 1, for
example by writing back the value it read while the register was valid.
``REVISION`` reads 0x0103.

The top level of both grades is now laid out anew from release 1.3's
sources with three repairs at the ports, which the specification and the
interface description state: ARCACHE, ARPROT and ARQOS hold from ARVALID to
the handshake, a request that finds no tile in the table is charged to the
oldest descriptor in the queue, and ``ring_out_valid`` comes straight from
its register at a ring reset. The partitions are release 1.2's layouts. What
the parent sees stays as before: outline and notch, every pin and its shape
(``flow/duranta_tle.pins.tcl``, which ``make pins-check`` holds the layout
to), bumps, port budgets, replay latency and the mean clock arrival at the
port registers. The top's own ``clk`` chains 0 to 7 hold 643 or 644 flops
(release 1.3: 641 or 642), since the new layout's scan insertion takes the
new registers; all other chains keep their lengths. The page Duranta-TLE
integration tables gives the pins, arrivals and port delays of the new
layout.

Spare cells
~~~~~~~~~~~

Each level carries clusters of spare cells in its standard-cell rows, so that
a later fix can be made in the metal layers alone. Every cluster holds the
same mix, and every input of it sits on the cluster's own tie cells, clock
pins included; outputs are open and every spare cell is dont_touch. The
clusters stand on a grid of about 28 um, so no standard cell lies farther
than 25 um from one. The page Duranta-TLE spare cells lists every cluster's
place, by level and grade, as ``make spare-table`` writes it from the
layouts. No spare is in use.

A metal-only change goes like this:

#. Find the nearest cluster to the logic that must change in the spare map,
   and pick its cells by name (``spare_<cluster>_<kind><n>``).
#. Take the chosen inputs off the cluster's tie net and connect them, and the
   outputs, to the functional nets. Release the cells from dont_touch first.
#. A spare flop needs its clock pin on the nearest leaf of the tree and, for
   test, its scan input and scan enable on a chain. Its clock pin is tied
   until then.
#. Route only the changed nets with every cell fixed, in the fewest layers
   that reach the pins and nets involved, and check the change with a
   sign-off configuration whose ``[frozen]`` table keeps ports, pins, pin
   order, outline, placement and the base layers. Sign-off counts a V1 via's
   pad on M1, so M1 cannot be on the frozen list.

``REVISION`` is set the same way. Each of its 16 bits is read from a tie cell
of its own (``u_regs/revision_bit[n].u_tie``); to set a bit to 1 its read
path is moved in metal from its TIELOx1 to a TIEHIx1, and to 0 from its
TIEHIx1 to a TIELOx1, such as a spare cluster's.

Not checked
-----------

The port timing comes from the top's own timing with the partitions by their
Liberty views, not from flat timing, and the clock arrival inside a
partition is taken from the partition's sign-off, not measured at the top.
The tables were made on the layouts of 35b5c18 and are remade by
``make integration-tables`` after a new layout. No package, bump or parent
grid resistance was modelled, and current density was not judged. The
powers were measured on the bench's workloads alone, and the SRAM views are
typical only. The notch's keep-out toward the
router, the parent's clock skew to the block's mean arrival and the ring
master's timing were not checked.
