Duranta-TLE specification
=========================

Duranta-TLE is the tile loader on the west edge of a 64x64 BF16 systolic
array. It takes tile descriptors from the core's sequencer, fetches each tile
once from the global buffer over a 512-bit AXI4 read port, lands it in SRAM,
spreads it over four lane-group partitions and replays it to the array edge as
many times as the sequencer asks, forward or transposed. Every replay request
is answered with row 0 on lane 0 exactly eight cycles later.

This document is the specification. Ports, registers and the outcome of
colliding requests are in the interface description, which carries the same
numbers. The floorplan and the implementation figures are in the
implementation notes.

Tiles
-----

A tile is what the array consumes in one replay: 64 edge lanes by 128 edge
cycles of BF16 elements, 16 KiB in all. Lane ``i`` of the edge carries bits
``16i+15`` to ``16i`` of ``edge_data``. Lane group ``g`` (0 to 3) owns lanes
``16g`` to ``16g+15`` and is served by partition ``u_group<g>``.

The global buffer holds a tile as blocks of 16 x 16 elements (512 bytes, eight
AXI beats). Block ``(r, c)`` starts at byte address
``base + (r * stride + c) * 512``, where ``stride`` is given in 512-byte units
and the sum wraps at 2^40.

=========== ========================= ============================================
tile        block of lane i, cycle t  element inside the block
=========== ========================= ============================================
forward     ``(t / 16, i / 16)``      row ``t % 16``, column ``i % 16``
transposed  ``(i / 16, t / 16)``      row ``i % 16``, column ``t % 16``
=========== ========================= ============================================

So group ``g`` needs eight blocks for each tile, numbered ``k = t / 16`` from
0 to 7: block ``(k, g)`` of a forward tile and block ``(g, k)`` of a
transposed one. A forward block is sent to the edge a row per cycle, a
transposed block a column per cycle.

Block layouts
~~~~~~~~~~~~~

A block travels as 16 half-beats of 256 bits. Half-beat ``h`` is bits
``256(h%2)+255`` to ``256(h%2)`` of beat ``h/2`` of the burst, and its slot
``e`` (0 to 15) is bits ``16e+15`` to ``16e`` of the half-beat. The layout
``m`` of the descriptor says which element of the block each slot holds.
Layouts are built from four feature bits, so that the swizzle permuter can
support the first ``LAYOUTS`` of them (planned 8, allowed 4 to 16)::

    q  = m[1] ? {h[1:0], h[3:2]} : h           half-beat order
    f  = m[3] ? (e + h) % 16 : e               slot rotation
    f2 = m[2] ? {f[1:0], f[3:2]} : f           slot order
    m[0] == 0:  row = q,                     column = f2
    m[0] == 1:  row = 4*q[3:2] + f2[3:2],    column = 4*q[1:0] + f2[1:0]

With ``m[0]`` clear a half-beat is one block row, and with it set a half-beat
is one 4x4 sub-block. Layout 0 is the plain row-major block. Every layout maps
the 256 slots of a block one to one onto its 256 elements. A descriptor whose
layout is ``LAYOUTS`` or more is a bad descriptor.

Descriptor
----------

Descriptors enter on ``desc_data`` with a valid/ready handshake and wait in a
four-entry queue for one of four tile table entries. The queue's oldest
descriptor enters the table at the first edge at which an entry is free
(at least one edge after the entry is freed). Entries are
freed in table order, each once its tile has no replays left and holds no
staging set. A fetched tile holds its sets until its fill is written and its
last replay has read them. A tile whose replays were all charged before its
first burst holds them until the fetch passes it over, which happens only
once every burst of the tile ahead of it has been issued. A bad tile holds
none.

========== ========= =====================================================
bits       field     meaning
========== ========= =====================================================
[39:0]     base      byte address of block (0, 0); bits [8:0] must be zero
[43:40]    layout    block layout ``m``
[47:44]    mask      lane groups that take part (bit g for group g)
[48]       transpose 1 for a transposed tile
[52:49]    replays   number of replays minus one (1 to 16 replays)
[60:53]    tag       reported in ``LAST_TAG``
[63:61]    reserved  zero
[79:64]    stride    block-row stride in 512-byte units
[95:80]    reserved  zero
========== ========= =====================================================

A descriptor is bad when base bits [8:0] are not zero, the layout is not
supported, a reserved bit is set or the mask is zero. A bad descriptor is
still accepted into the tile table with its replay count, so later tiles keep
their slots, and the ``BAD_DESC`` flag is set. It is never fetched, so no burst
of it can cross a 4 KB boundary. A tile for which any read beat returns SLVERR
or DECERR is marked errored and the ``RRESP`` flag is set. Its data is still
landed and drained, so that the pipeline stays in step.

From release 1.2 the register ``ERROR_TAG`` also says which tile it was. Both
events are taken at the ports, a bad descriptor at its ``desc_*`` handshake
and an errored beat at its R handshake, and each is registered once where it
is taken, so ``ERROR_TAG`` holds the first of them after one more edge. A
bad descriptor that waits behind a full tile table is therefore captured
before the later errored beats of an older tile, although the scheduler
admits it afterwards. The interface description gives the register's rules.
``REVISION`` reads the release number from tie cells.

Replay requests
---------------

``replay_req`` is accepted in a cycle in which ``replay_ready`` is high.
``replay_ready`` is low while ``rst_n`` is asserted and for the
127 cycles that follow an accepted request (``rst_n`` ends that
wait), so requests are at least 128 cycles apart. Each
accepted request is charged to the oldest accepted descriptor that has
replays left, whether its tile is in the table or it still waits in the
queue, and takes one of them whatever happens next. A descriptor accepted in
the cycle of a request counts from the next cycle.

The request is decided once, when it is accepted, for all enabled groups
together:

* the tile is bad or errored: the edge stays invalid, ``ERROR_COUNT`` counts
  and the ``ERROR`` flag is set;
* no accepted descriptor has replays left: the edge stays invalid,
  ``NO_TILE_COUNT`` counts and the ``NO_TILE`` flag is set;
* the tile is not staged (below), which includes a descriptor that still
  waits in the queue: the edge stays invalid, ``UNDERRUN_COUNT`` counts and
  the ``UNDERRUN`` flag is set;
* otherwise every enabled group replays the tile and ``REPLAY_COUNT``
  counts. Lanes of groups outside the mask stay invalid.

A group never starts alone, so the array never receives part of a tile.

Latency
~~~~~~~

Row 0 of a replay reaches lane 0 exactly L = 8 cycles after the request: a
request that is high before clock edge 1 gives ``edge_valid[0]`` high after
edge 8. Lane ``i`` carries row ``t`` of the replay after edge ``8 + i + t``,
so each lane is valid for 128 consecutive cycles. Requests 128 cycles apart
keep the edge valid without a gap, also where a forward tile follows a
transposed one or the reverse. ``edge_data`` is zero on every lane whose
``edge_valid`` bit is low.

The path of the first row is one register per edge:

==== ============================================================
edge register
==== ============================================================
1    top input register of ``replay_req``
2    scheduler decision
3    group 0 gate enable and group 0 start register
4    partition input register of ``replay_start`` (first gated edge)
5    head buffer read
6    edge data select
7    skew stage (lane 0 has no delay)
8    partition output register, driving ``edge_data[15:0]``
==== ============================================================

Group ``g`` is started 16g cycles after group 0, so it only skews its own 16
lanes, by 0 to 15 cycles.

Fetch and landing
-----------------

Tiles are fetched in table order, one 8-beat INCR burst of 64-byte beats for
each block (ARLEN 7, ARSIZE 6, ARBURST INCR, ARID 0, ARLOCK 0), with ARCACHE,
ARPROT and ARQOS from the ``AXI_CTRL`` register. They are taken while
``m_axi_arvalid`` is low and held with the address until the handshake, so a
write to ``AXI_CTRL`` goes out with the first burst whose ``m_axi_arvalid``
rises after it. Within a tile the blocks are
interleaved by group: for ``k`` from 0 to 7, and for each enabled group in
ascending order, block ``k`` of that group. A tile of ``n`` enabled groups is
``8n`` blocks.

The landing buffer is four 64x256 SRAMs used as two pairs. A pair holds eight
blocks, 64 beats, each beat split into its low half-beat in the first SRAM and
its high half-beat in the second at the same address. Every tile fills whole
pairs, one to four of them. The pairs are filled and drained in turn.

At most eight bursts are outstanding. The bursts for a pair may be issued as
soon as the drain of that pair's previous contents has started, so that the
AXI round trip is hidden behind the drain. A beat that arrives while its pair
is still being drained waits with ``m_axi_rready`` low. This matters at full
load: with four groups and two replays the landing SRAMs are busy in every
cycle, and a pair whose bursts went out only once it was empty would lose the
read latency on every pair (about four latencies a tile, against some 18
cycles of slack). Eight bursts of eight beats cover 64 cycles, so at full
load the read latency may be at most 56 cycles.

A tile whose replays have all been charged before its first burst is issued
is not fetched and takes no staging set. The younger tiles of its groups then
take the other set. Note that full load leaves the fetch no headroom: the AXI
port and the landing SRAMs are busy in every cycle, so a stall of R longer than
about 17 cycles costs the first replay of every later tile until the stream
pauses. The design does not drop a tile to catch up.

In the full-load stream each pair starts to drain in the cycle after its last
beat lands, so a stall of R moves every later staging write by its length. A
tile's last beat lands 54 cycles before its first request, and groups 0 and 2
write their last half-beat of the tile 17 edges before they start. A group is
staged only with that write one edge ahead of its start, so a stall of up to 16
cycles costs nothing. A longer one leaves the fetch behind by its length, the
lag. A request finds its tile staged while the lag is at most 16 cycles for the
tile's first replay and at most 144 cycles, one request spacing more, for its
second. The tile that a stall of 17 to 144 cycles holds back, and every tile
after it, therefore underruns on its first replay and replays on its second.
The requests bring the stream back: after the stall, each cycle by which a
request comes more than 128 cycles after the one before takes a cycle off the
lag. For example, after a stall of 60 cycles, pauses of 44 cycles in all put
the next tile's first replay back on time, and every later one with it.

The drain sends each block over the fill link of its group, one half-beat per
cycle, in any order of its 16 half-beats. Two drain slots read the pair, each
from one SRAM in even cycles and from the other in odd cycles, so the slots
never meet on an SRAM and each takes 16 cycles for a block. A slot that is
free takes the lowest-numbered group that still has blocks in the pair and is
not served by the other slot, and drains all of that group's blocks in the
pair in ``k`` order. It waits while that group's staging set is not released.
The two slots start a pair together, once the sets of the pair's first two
groups (its only group, where it has one) are released. The next pair starts
when both slots have finished the current one. Starting the slots together
matters: a slot that took group 0 as soon as its set was released would
stretch every first pair by 16 cycles and let the drain fall behind by 16
cycles per tile.

With four groups a pair drains in 64 cycles, groups 0 and 1 first. With three
groups (for example mask 0111, which puts 3, 3 and 2 blocks of groups 0, 1 and
2 into the first pair) a pair drains in 80 cycles, 240 for the tile. One group
drains at one block per 16 cycles, 128 cycles for its tile. Every case keeps
up with two replays per tile.

Each fill link passes two spine registers, equal for all groups. A half-beat
read from the landing SRAM at edge ``D`` is on the partition's ``fill_*`` pins
after edge ``D + 3`` and written into the staging SRAM at edge ``D + 7``.

Staging and replay in a partition
---------------------------------

Each group has two staging sets of four 128x64 SRAM banks, a set per tile.
A word holds four elements. Row ``r`` of block ``k`` is four words, word ``w``
holding columns ``4w`` to ``4w+3``, element ``j`` of the word in bits
``16j+15`` to ``16j``. Word ``w`` of that row lies in bank ``(w + r) % 4`` at
address ``16k + r``. A row and a 4x4 sub-block both use each bank once, so
every half-beat is written in one cycle and every row or sub-block is read in
one cycle.

A forward replay reads one row per cycle and rotates the words back into
lane order. A transposed replay reads the four sub-blocks of a column strip
(columns ``4w`` to ``4w+3``) in four cycles and sends the strip out column by
column in the next four, while the next strip is read.

Rows 0 to 3 of a replay come from a head buffer, so that no SRAM read or
corner turn lies in the latency path. The head path reads the four head rows
(forward) or the first column strip (transposed) from the set of the next
tile, in cycles in which no fill write reaches that set, once the top has sent
``replay_prep`` for it. The top sends the prep after block 0 of the tile has
been written and after the previous tile of the group has started its last
replay. The head buffer keeps its rows until the next prep, so every replay of
a tile starts from it. The replay path takes over from row 4.

``replay_start`` captured at partition edge ``S`` puts row 0 of lane 0 into the
output register at ``S + 4``. The replay path reads its set only at edges
``S + 1`` to ``S + 126``.

The staging-set rules
---------------------

The scheduler keeps, for each group and set, the tile that owns it. Each group
assigns its tiles to its two sets in turn. A set is released for the next tile
when its tile has no replays left, no fill of it is still on the way, and the
last replay's last read (edge ``S + 126`` of that replay) has passed. The
scheduler times this itself from the starts it issued. A set is never written
while a replay reads it, and the drain of a tile for a group waits for that
group's set to be released.

A tile is staged at a request when, for every enabled group:

* the partition reports its head buffer loaded from the tile's set
  (``stat_head_ready`` and ``stat_head_set``), and
* every block of the tile for that group has been written, or its last blocks
  lie in the pair now draining, a slot is serving the group, and the drain
  will have written the last half-beat before the group's start.

The last condition is what lets the slower groups of a four-group tile finish
their fill during the first 16 to 48 cycles of a replay. The margin between
the last fill write and the start of each group is kept as a budget:

=================================== =========================
quantity                            cycles
=================================== =========================
drain read to staging write         7
request edge 1 to group 0 start     3 (partition edge 4)
group g start after group 0         16g
=================================== =========================

With two-replay four-group tiles at full rate, let group 0's set be released
at cycle R, 127 cycles after its last replay started. Group 1's set follows at
R + 16, and the drain of the next tile runs from R + 16 to R + 272, one pair
per 64 cycles. Group 0's next start is at about R + 257. Groups 0 and 1 have
their last half-beat written about 10 and 26 cycles before their starts, and
groups 2 and 3 about 10 and 26 cycles before theirs, while group 0 is already
replaying. Three-group tiles drain in 240 cycles and one- and two-group tiles
in 128, so all of them keep up with two replays per tile.

Rules settled by the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduling models (``make model``) made these rules precise. Each one
closes a counterexample that the first wording allowed.

* A set's release timer is loaded when a start is decided, not when it is
  issued, because group g starts 2 + 16g cycles after its decision.
* A tile's prep is sent once block 0 of the tile is written and no older tile
  of the group has replays left, and it reaches the partition no earlier than
  edge S + 10 of the older tile's last start. Waiting for "the last replay to
  start" would wait forever where that replay underran, and an earlier prep
  would overwrite head rows that the last replay still reads.
* A group's head counts for a request only after the group's prep for that
  very tile and a fresh status read from the partition.
* A group also counts as staged when every half-beat of the tile has been
  read from the landing buffer and the last one reaches the staging SRAM
  at least one edge before the group's start.
* A bad tile takes no staging set and gets no prep, so the sets of a group
  alternate over the tiles that are fetched.
* The drain starts a pair only once all of its beats have landed, and the
  top sends nothing to a group before it reports ``stat_reset_done``.
* The throughput claim holds for a stream that starts once its first tile
  is staged, or, where masks change, once its second tile is written too.

Clock gating and parking
------------------------

The top has one clock gate per group near the clock root. Its enable comes
straight from a flop beside it. Inside a partition there is one gate per bank
set and one per skew group of four lanes. The top's spine and fetch registers
are clocked only when they take new data. Every SRAM chip enable is high only
in a cycle with an access.

A group parks (its gate closed) when it has no fill, prep or replay on the
way, ``stat_busy`` is low, no ring access to it is in flight, and it reports
its reset released (``stat_reset_done``). The top's ring node holds group g's
gate open from a request frame addressed to g until the response returns.
Every gate, at the top and in the partitions, is open while ``rst_n`` is
asserted. The group gates are also open while ``ring_rst_n`` (synchronized to
``clk``) is asserted, and each stays open after a ring reset until its group
reports its ring handshake idle (``stat_ring_idle``). The gates inside a
partition need no such rule, because a ring reset clears nothing in the
``clk`` domain.

Resets
------

``rst_n`` resets the ``clk`` domain of the top and all partitions. It is also
ARESETn of the AXI4 port. ``ring_rst_n`` resets the ``ring_clk`` halves of all
ring nodes. Both assert asynchronously and are released through synchronizers.
All other flops reset synchronously.

==================== ============================================================
reset                minimum assertion
==================== ============================================================
``rst_n``            16 ``clk`` cycles
``ring_rst_n``       4 ``ring_clk`` cycles (40 ``clk`` cycles, 44 in the 1.1 GHz grade)
==================== ============================================================

While ``rst_n`` is asserted, ``desc_ready``, ``replay_ready``,
``m_axi_arvalid`` and ``m_axi_rready`` are low from the first moment, and the
clock gates are open so that every partition resets. The descriptor queue, the
tile table, the landing buffer state, all counters and flags, every head
buffer and every skew register are cleared. Ring frames keep passing, and an
access to a ``clk`` register waits until ``rst_n`` is released and then
completes. Where ``rst_n`` asserts after the ``clk`` side performed an access
but before the ring side saw its acknowledge, the access is performed again
after release, with the same address and data, and the response of a read
carries the value after reset. The first request after release finds no tile
and counts as ``NO_TILE``.

From the first ``ring_clk`` edge after ``ring_rst_n`` asserts until its
release, ``ring_out_valid`` is low and ``ring_in`` is ignored. The ring bytes
carry no handshake, so ``ring_out_valid`` comes straight from a register. A frame in flight is lost. An access whose request had reached the
``clk`` side is performed at most once, with its own address and data, and its
response is lost. Traffic on the ``clk`` side is not disturbed.

Both together clear everything above. After both have been released, the
first frame and the first descriptor are accepted in the first cycle in which
their ready conditions hold. The ring has no ready, so its condition is fixed
in time: the nodes take bytes from the third or fourth ``ring_clk`` edge after
``ring_rst_n`` rises, as the synchronizer resolves the release, so a ring
master sends its first byte no earlier than the fourth. Bytes sent before
that are dropped and leave the frame boundaries out of step until the next
ring reset.

Configuration ring
------------------

The ring carries one byte per ``ring_clk`` cycle through the top node
(node 0), groups 0 to 3 (nodes 1 to 4) and back through the top node to
``ring_out``. A frame is four bytes:

====== ==================================================================
byte   content
====== ==================================================================
0      bit 7 response, bit 6 write, bits 2:0 hop count, other bits zero
1      register address
2      data bits 15:8
3      data bits 7:0
====== ==================================================================

A node that receives a request with hop count zero performs it and sends a
response frame with bit 7 set and the register's value (after a write, the
data written, whatever the register keeps). A response keeps the request's
write bit and address, with hop count zero. Any other request leaves with its
hop count less one, and responses pass unchanged. A request with hop count 5
to 7 reaches no node and leaves ``ring_out`` as a request with its hop count
less five. A node delays each byte by one ``ring_clk`` cycle and holds the
frame while it performs its own access. ``ring_in_valid`` may be low between
the bytes of a frame. Only one frame may be in flight: the master sends the
next request after the last response has left ``ring_out``. ``ring_clk`` may
stop between frames, once the last response has left ``ring_out``.

Each ring register lives in the ``clk`` domain. The ring side holds address
and data stable and raises a request level, which crosses through a
two-flop synchronizer; the ``clk`` side performs the access and raises an
acknowledge, which crosses back; the request falls, then the acknowledge.
The ring side starts a new request only while the synchronized acknowledge is
low.

Test
----

Every flop is a scan flop except those in the synchronizer and reset
wrappers. Chains hold flops of one clock, at most 1,000 each. A partition has
13 chains (``scan_in[11:0]`` on ``clk``, ``scan_in[12]`` on ``ring_clk``),
and the top has 9 of its own (``scan_in[7:0]`` on ``clk``, ``scan_in[8]`` on
``ring_clk``) plus 13 for each group. In ``shift`` mode ``test_mode`` and
``scan_en`` are 1, every clock gate passes its clock (its test input is
``test_mode``), and the reset synchronizers pass ``rst_n`` and ``ring_rst_n``
straight through.

Power
-----

Full load is the heaviest stream that the ports can drive from reset: four
groups, transposed, two replays a tile, back to back, with tile data chosen by
a search for the highest weighted switching activity (capacitance times
toggles) over reachable states. Full-load power is the cell power of that
workload plus each SRAM's figure weighted by its enabled cycles (2.5 mW for a
128x64, 6 mW for a 64x256, 0.1 mW disabled).

============ ============================================== ================
figure       condition                                      limit
============ ============================================== ================
idle         no traffic, both clocks running, every SRAM    15% of full load
             disabled; cell power only
partial load the full-load stream on group 0 alone, three   40% of full load
             groups parked; cells plus SRAM figures
IR drop      static, per rail, at 1.25 times full load      3% in all
============ ============================================== ================

Idle is also reported against full-load cell power alone, and the design aims
at 15% on that basis too. The figures rest on the SRAM figures and on a
typical-only SRAM view, so they are estimates.

IR drop adds over the levels. At full load the 3% at 1.25 times is 2.4%, of
which the partition takes 0.5% and the top 1.9%. The IR runs feed each bump
over its pad footprint, a 16 um square on the M9 straps under it.
