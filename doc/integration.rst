Integration notes
=================

Duranta-TLE sits on the west edge of the matrix core's systolic array, between
the core's sequencer, its global buffer and the array. This page is what the
core needs to know to drop the block in. Ports and registers are in the
interface description, and the rules behind them in the specification.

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
cycles costs the first replay of the tiles after it.

Clocks, resets and test
-----------------------

============== ========================================================================
signal         requirement
============== ========================================================================
``clk``        1.0 GHz, enters on the north edge above the spine
``ring_clk``   100 MHz, asynchronous to ``clk``
``rst_n``      asynchronous assert, at least 16 ``clk`` cycles; also ARESETn of the port
``ring_rst_n`` asynchronous assert, at least 4 ``ring_clk`` cycles
``test_mode``  0 in function; 1 in scan test, which bypasses the reset synchronizers
               and opens every clock gate
``scan_en``    1 during shift; 61 chains, at most 1,000 flops each, one clock each
============== ========================================================================

After ``ring_rst_n`` rises the ring master leaves two ``ring_clk`` cycles
before its first byte, and it sends the next request only after the last
response has left ``ring_out``.

Physical view
-------------

The block is an L: its bounding box is about 312 x 521 um and the south-west
quarter is left to the NoC router. The AXI4 and descriptor ports are on the
west edge above the notch, the ring, replay, clock, reset and test ports on
the north edge, except the scan ports of chains 35 to 60 (groups 2 and 3),
which are on the south edge where the spine strip meets the partitions, and
the array edge
on the east edge. Signals use M1 to M7.
Supply comes from bumps on a 50 um grid over the whole L on M8 and M9, VDD
and VSS in a checkerboard. The implementation notes give the exact outline,
pin positions and grid.

The hand-off contains the GDS of both levels, the partition's LEF abstract,
Liberty views at SS, TT and FF, its netlist and SPEF, and the top's netlist,
SPEF and constraints, all built by ``make`` from the repository.

Power
-----

Full-load power is about 173 mW at the typical corner, of which 73 mW are the
SRAM figures. Idle, with both clocks running and no traffic, draws about
1.4% of that, and one group streaming with three parked about 28%. These are
estimates: they rest on the SRAM figures and on typical-only SRAM views, and
the top was measured on its placed netlist.
