Duranta-TLE interface
=====================

This page lists what the block shows at its ports and registers, in enough
detail to verify it. The cycle numbers and rules behind it are in the
specification.

Top level ports (``duranta_tle``)
---------------------------------

All ports but the ring and the resets belong to ``clk``. Outputs of a
handshake are low from the first moment of reset.

========================== ===== ====== =====================================
port                       dir   width  description
========================== ===== ====== =====================================
``clk``                    in    1      main clock, 1.0 GHz
``ring_clk``               in    1      ring clock, 100 MHz, asynchronous
``rst_n``                  in    1      main reset, active low, also ARESETn
``ring_rst_n``             in    1      ring reset, active low
``test_mode``              in    1      1 in scan test
``scan_en``                in    1      scan shift enable
``scan_in``                in    61     chains 0-7 top ``clk``, 8 top ``ring_clk``,
                                        then 13 per group (group g from 9 + 13g)
``scan_out``               out   61     chain outputs, numbered as ``scan_in``
``desc_valid``             in    1      descriptor valid
``desc_ready``             out   1      queue has room and ``rst_n`` is released
``desc_data``              in    96     descriptor
``m_axi_arvalid``          out   1      read address valid
``m_axi_arready``          in    1      read address ready
``m_axi_araddr``           out   40     block address, bits 8:0 always zero
``m_axi_arlen``            out   8      always 7
``m_axi_arsize``           out   3      always 6
``m_axi_arburst``          out   2      always 1 (INCR)
``m_axi_arid``             out   4      always 0
``m_axi_arlock``           out   1      always 0
``m_axi_arcache``          out   4      ``AXI_CTRL[3:0]``
``m_axi_arprot``           out   3      ``AXI_CTRL[6:4]``
``m_axi_arqos``            out   4      ``AXI_CTRL[11:8]``
``m_axi_rvalid``           in    1      read data valid
``m_axi_rready``           out   1      low in reset and while the beat's pair drains
``m_axi_rdata``            in    512    read data
``m_axi_rresp``            in    2      SLVERR or DECERR marks the tile errored
``m_axi_rid``              in    4      not used (a single ID)
``m_axi_rlast``            in    1      not used (bursts are counted)
``replay_req``             in    1      replay request
``replay_ready``           out   1      request can be accepted
``ring_in_valid``          in    1      ring byte valid (``ring_clk``)
``ring_in_data``           in    8      ring byte
``ring_out_valid``         out   1      ring byte valid (``ring_clk``)
``ring_out_data``          out   8      ring byte
``edge_valid``             out   64     lane valid
``edge_data``              out   1024   lane i in bits 16i+15:16i, zero when invalid
========================== ===== ====== =====================================

Partition ports (``tle_lane_group``)
------------------------------------

Every input is registered just inside its pin and every output comes from a
register. ``clk`` is the group's gated clock.

========================== ===== ====== =====================================
port                       dir   width  description
========================== ===== ====== =====================================
``clk``                    in    1      gated main clock of the group
``ring_clk``               in    1      ring clock
``rst_n``                  in    1      main reset, asynchronous, active low
``ring_rst_n``             in    1      ring reset, asynchronous, active low
``test_mode``              in    1      scan test
``scan_en``                in    1      scan shift enable
``scan_in``                in    13     chains 0-11 ``clk``, 12 ``ring_clk``
``scan_out``               out   13     chain outputs
``fill_valid``             in    1      a half-beat for this group
``fill_data``              in    256    the half-beat
``fill_block``             in    3      block ``k``
``fill_half``              in    4      half-beat index ``h``
``fill_set``               in    1      staging set written
``fill_layout``            in    4      block layout ``m``
``replay_start``           in    1      start a replay (one-cycle pulse)
``replay_set``             in    1      set replayed, with ``replay_start``
``replay_transpose``       in    1      transposed replay, with ``replay_start``
``replay_prep``            in    1      load the head buffer (one-cycle pulse)
``replay_prep_set``        in    1      set to load it from
``replay_prep_transpose``  in    1      head rows forward or transposed
``stat_reset_done``        out   1      the partition's reset has been released
``stat_head_ready``        out   1      head buffer holds a tile's first rows
``stat_head_set``          out   1      set that the head buffer was loaded from
``stat_busy``              out   1      a fill, prep, replay, skew data or ring
                                        access is in progress
``stat_ring_idle``         out   1      the ``clk`` side of the ring handshake
                                        is idle
``ring_in_valid``          in    1      ring byte from the previous node
``ring_in_data``           in    8
``ring_out_valid``         out   1      ring byte to the next node
``ring_out_data``          out   8
``edge_valid``             out   16     lane valid of this group
``edge_data``              out   256    lane data, zero when invalid
========================== ===== ====== =====================================

Partition timing
~~~~~~~~~~~~~~~~

Edges are counted at the partition's input registers.

=============================================== ==================================
event                                           result
=============================================== ==================================
``fill_valid`` captured at edge P               staging SRAM written at edge P + 3
``replay_start`` captured at edge S             lane 0 row 0 in the output register
                                                at S + 4, lane j row t at S + 4 + j + t
``replay_start`` captured at edge S             the set is read at S + 1 to S + 126
``replay_prep`` captured                        ``stat_head_ready`` low from the next
                                                edge until the head rows are loaded
=============================================== ==================================

Top registers (ring node 0)
---------------------------

Registers are 16 bits. Unknown addresses read as zero and ignore writes.
Bits outside the listed fields read as zero and ignore writes. Counters
saturate at 0xFFFF and clear when written.

====== =================== ====== =========== ==========================================
addr   name                access reset       description
====== =================== ====== =========== ==========================================
0x00   ``ID``              ro     0x7E10      block identity
0x01   ``AXI_CTRL``        rw     0x0003      [3:0] ARCACHE, [6:4] ARPROT, [11:8] ARQOS
0x02   ``FLAGS``           w1c    0x0000      [0] UNDERRUN, [1] ERROR, [2] NO_TILE,
                                              [3] BAD_DESC (set when the descriptor
                                              enters the tile table), [4] RRESP
0x03   ``UNDERRUN_COUNT``  ro     0x0000      requests for tiles not staged
0x04   ``ERROR_COUNT``     ro     0x0000      requests charged to bad or errored tiles
0x05   ``NO_TILE_COUNT``   ro     0x0000      requests with no descriptor left
0x06   ``REPLAY_COUNT``    ro     0x0000      requests replayed (wraps, no saturation)
0x07   ``LAST_TAG``        ro     0x0000      [7:0] tag of the tile charged by the last
                                              request that found one
0x08   ``PARK_CTRL``       rw     0x000F      [g] lets group g park
0x09   ``ERROR_TAG``       w1c    0x0000      from release 1.2: [7:0] tag of the first
                                              error event since the last clear, [9:8]
                                              cause (1 bad descriptor, 2 SLVERR, 3
                                              DECERR), [14] overrun, [15] valid, other
                                              bits zero
0x0A   ``REVISION``        ro     0x0103      from release 1.2: [15:8] major, [7:0]
                                              minor release
====== =================== ====== =========== ==========================================

Releases 1.0 and 1.1 read 0x09 and 0x0A as zero, like any unknown address.
Release 1.2 reads ``REVISION`` as 0x0102 and clears ``ERROR_TAG`` on any
write to 0x09; release 1.3 reads 0x0103 and clears it as described below.

Error tag
~~~~~~~~~

``FLAGS`` says that a bad descriptor or an errored read beat was seen, and
``ERROR_TAG`` says which tile it was. Two events load it, each defined at the
ports:

====================== ================================== ===================== =====
event                  when                               tag                   cause
====================== ================================== ===================== =====
bad descriptor         ``desc_valid`` and ``desc_ready``  ``desc_data[60:53]``  1
                       high at an edge, and the
                       descriptor fails a check
errored read beat      ``m_axi_rvalid`` and               tag of the tile that  2 or 3
                       ``m_axi_rready`` high at an edge,  the beat belongs to
                       and ``m_axi_rresp`` is 2 or 3
====================== ================================== ===================== =====

The cause of an errored beat is that beat's ``m_axi_rresp`` (2 SLVERR, 3
DECERR). Each event is registered once where it is taken, so an event taken
at edge E loads ``ERROR_TAG`` at edge E + 1. A bad descriptor is an event at
its handshake, so one that waits in the queue behind a full tile table is
captured before the later errored beats of an older tile.

While ``[15]`` is clear, the next event loads ``[9:0]`` and sets ``[15]``.
While ``[15]`` is set, ``[9:0]`` holds and each further event sets ``[14]``.
Reset by ``rst_n`` clears it, ``ring_rst_n`` does not.

From release 1.3 the register is write-one-to-clear, as ``FLAGS`` is. A ring
write to 0x09 clears the whole register only when its data bit 15 is 1; a
write with bit 15 at 0 changes nothing, whatever the other bits hold. The
valid bit is the one that decides, because drivers clear write-one-to-clear
status by writing back the value that they read, and a driver that writes a
register image at start-up or after a ring reset (zeros into the read-only
registers) must not lose an error that was captured before it looked.
Release 1.2 cleared the register on any write to 0x09.

========================================== ===========================================
case                                       outcome
========================================== ===========================================
bad descriptor and errored beat at one     the beat's tile (the older one) is loaded,
edge, ``[15]`` clear                       and ``[14]`` is set
both events at one edge, ``[15]`` set      ``[9:0]`` holds, ``[14]`` is set
write with bit 15 at 1, ``[15]`` set       the whole register clears
write with bit 15 at 0 (0x0000, 0x7FFF,    nothing changes, with ``[15]`` clear or set
a value read with ``[15]`` clear)
write with bit 15 at 1 in the cycle in     the event is taken after the clear: it loads
which an event reaches the register        the register and sets ``[15]``, ``[14]``
                                           clear
write with bit 15 at 0 in the cycle in     as if no write came: with ``[15]`` clear the
which an event reaches the register        event loads the register, with ``[15]`` set
                                           it sets ``[14]``
write cut by a ring reset                  performed at most once, with its own data
                                           (design description, Resets), so bit 15 at
                                           1 may clear the register and bit 15 at 0
                                           changes nothing
two errored beats of one tile              the first loads the register, the second
                                           sets ``[14]``
========================================== ===========================================

Each bit of ``REVISION`` comes from its own tie cell, so that a change of the
metal layers alone can set a later release's number.

Group registers (ring nodes 1 to 4)
-----------------------------------

Bits outside the listed fields read as zero and ignore writes.
``REPLAY_COUNT`` and ``FILL_COUNT`` ignore writes.

====== ================ ====== =========== ==========================================
addr   name             access reset       description
====== ================ ====== =========== ==========================================
0x00   ``ID``           ro     0x7E11      partition identity
0x01   ``SCRATCH``      rw     0x0000      free for software
0x02   ``STATUS``       ro     0x0000      [0] head ready, [1] head set, [2] busy
                                           (the access that reads it does not count)
0x03   ``REPLAY_COUNT`` ro     0x0000      replays started (wraps)
0x04   ``FILL_COUNT``   ro     0x0000      half-beats written (wraps)
====== ================ ====== =========== ==========================================

Requests that meet
------------------

============================================ =================================================
case                                         outcome
============================================ =================================================
fill write and head read on one bank         the fill writes; the head read waits for a cycle
                                             with no fill write to that set
fill write and replay read on one set        cannot happen: a set is written only after it
                                             is released and a replay starts only when its
                                             fill ends before the start
descriptor accepted in the cycle of a        the request sees the table and the queue before
request                                      the descriptor; the descriptor counts from the
                                             next cycle
request while the table holds no tile with   underrun, charged to the oldest descriptor in
replays left and the queue holds one         the queue with replays left (an error if it is
                                             bad); it enters the table with one replay less
request while the only tile is still         underrun; the tile loses one replay
fetching
ring access and replay on one group          independent; the ring registers do not touch
                                             the replay data, and the order is free
ring write to ``FLAGS``, a counter or        the event is counted, flagged or captured
``ERROR_TAG`` in the cycle of an event       after the clear (for ``FLAGS`` and
                                             ``ERROR_TAG``, a clear needs its bits at 1)
two events on one counter in a cycle         cannot happen: requests are 128 cycles apart
``replay_prep`` while a replay reads the     cannot happen: the top sends the prep for the
other set                                    other set only, so both proceed
============================================ =================================================
