Verification
============

The top-level testbench (``tb/duranta_tle_tb.sv``) drives the block only at
its ports and checks it against a reference model of its own. It was written
from the specification, not from the RTL. An AXI4 read slave serves the
global buffer at full rate with a set read latency, a sequencer issues replay
requests on a fixed schedule, and a ring master reads and writes the
registers on ``ring_clk``. The global buffer's contents are a function of the
byte address and a pattern number, so the model needs no memory.

The model maps every layout, block address and lane, and the scoreboard
checks every lane in every cycle (data, exact latency and zero data on invalid
lanes), that every enabled group starts or none does, the charging order of
requests, the counters and flags over the ring, the AR channel (ARLEN 7,
ARSIZE 6, INCR, no 4 KB crossing, ARADDR[8:0] zero, at most eight bursts
outstanding, valid held until ready) and that no handshake output is active in
reset. ``m_axi_rready`` may hold a beat while its landing pair drains, but not
for 1,000 cycles (4,800 in the random run, whose requests pause).

Runs
----

Sign-off runs each of these in Verilator. The same files also run in the
four-state simulator named in the tool notes.

======================= ===============================================================
run                     what it covers
======================= ===============================================================
``test=workload``       full load: four groups, transposed, two replays a tile back to
                        back, requests every 128 cycles, checker data; prints the
                        edge-busy and latency figures and the power window (R1)
``test=mixed``          forward and transposed tiles alternating, two replays each (R2);
                        four-group streams from the first tile's staging edge at read
                        latencies of 16 and 50 cycles, with no underrun after the
                        first tile (read latency at four groups)
``test=masks``          one-, two- and three-group masks at two replays, mask 0111
                        keeping the edge full on its lanes (S5); A's last replay of
                        group 1 with B's prep due, rows 0 to 3 checked (prep on top of
                        the last replay's head rows); A underrunning while it is
                        fetched and B twice, then C and a later tile replaying their
                        own rows (prep waiting for a replay that never starts)
``test=layouts``        every supported layout, and an unsupported one flagged
``test=errors``         zero mask, bad layout, reserved bits, base 0x1C0 on a
                        transposed tile (R6), SLVERR and DECERR beats, R held off for
                        300 cycles, a request with no tile, an underrun (R5)
``test=ring``           every register of every node while all groups are parked after
                        reset, then with one group streaming (R3)
``test=reset_main``     ``rst_n`` alone in mid-traffic at its minimum length, with a
                        descriptor and a frame in the first cycle after; a reset while
                        group 2 is parked holding a staged tile, then the next tile's
                        first replay checked (R4); ``rst_n`` swept over a read and a
                        write, where a delayed access must be performed after the
                        release with its own data and a read answered with the reset
                        value (ring across a main reset)
``test=reset_ring``     ``ring_rst_n`` alone in mid-traffic and swept over every phase
                        of a register handshake, then an access right after (S4); a
                        cut read of ``ID`` or a cut write, then an access to the other
                        register answered with its own data and the cut write never
                        performed late (ring after a ring reset)
``test=reset_both``     both resets together at their minimum lengths
``test=three_replays``  three replays a tile at full rate, so tile n+2 waits in the
                        landing buffer (S1); A's last replay decided while C waits for
                        its set, in groups 0 and 3 (release before the start); tiles
                        of one replay used up while they fill, so that a set changes
                        tile under an old head load (head loaded for an older tile)
``test=late``           a tile landing around its first request: all groups replay it or
                        none, and one underrun is counted (S3); a mask 1101 stream from
                        the first tile's staging edge with no underrun after it (last
                        half-beats on the fill link); mask 1101 then 1111 from that
                        edge, and again once the second tile is written, which must not
                        underrun (stream start)
``test=random +seed=1`` a random mix of descriptors, faults and AXI stalls
======================= ===============================================================

The cases named in parentheses replay the counterexamples of the scheduling
models at full size. The staging edge is found by the bench itself: it
resets the block, sends the tiles and moves a single request one cycle later
each time until it replays. Where the specification allows either outcome,
as for a request that may underrun, the scoreboard decides the request from
its first lane and then checks that every enabled group follows it, the
charging order, the counters and the data.

Results
-------

On commit 043b52a the top's sign-off run with ``--only
lock,design,bench,coverage,mutants`` passed: all twelve runs, lines and
branches above 90%, and the mutants caught above both bars. The workload
printed ``edge_busy_pct`` 100 and ``replay_latency_cycles`` 8, and every run
kept the latency at 8.

With the model cases added the twelve runs take 7.7 s together in Verilator,
and the same sign-off checks pass with the same coverage and the same
mutants caught. The search finds the first tile staged 287 cycles after its
descriptor for mask 1101 at a read latency of 16, and 319 and 353 cycles for
mask 1111 at latencies of 16 and 50.

Four mutants survived. Each changes a register that no port can see, so no
test at the ports can catch it. This was reasoned from the design and not
proved:

* the reset of the partition's ``replay_prep`` input register: the top holds
  ``replay_prep`` low through every reset, so the register is 0 either way;
* the post-reset value of a group gate's ``ring_idle`` flop: it only decides
  how long the group's clock stays on after a ring reset, which shows in
  power and not at the ports;
* the reset of the second stage of a partition's ring reset synchronizer: the
  group's ring side leaves reset one ``ring_clk`` cycle later, and the next
  node, itself in reset, drops whatever it sends;
* the reset value of a landing table entry: every entry is written for its
  burst before the drain reads it.

Four-state reset check
----------------------

``tb/reset_xcheck_tb.sv`` runs in the four-state simulator from an unknown
start and from random two-state starts. After both resets at their minimum
lengths no control output (``desc_ready``, ``replay_ready``,
``m_axi_arvalid``, ``m_axi_rready``, ``edge_valid``, ``ring_out_valid``) is
unknown and every invalid lane carries zero data. It fails with the reset
held for zero cycles from an unknown start, and for one cycle from a random
start. A one-cycle reset from a purely unknown start still passes, so only
the random start catches a reset that is too short.

Known gaps
----------

Parking and clock gating cannot be seen at the ports, so a group woken by the
ring is checked only through later accesses and their values. Test and scan
inputs are held at 0 in the bench; scan is covered by the scan shift check.
Counter saturation and wrap, a ring write in the cycle of a counted event and
hop counts above 4 are not exercised. At full load an R stall longer than
about 17 cycles costs the first replay of every later tile, and the bench
does not run that case.

Some model cases leave little at the ports. Every ring register takes a
repeated write without change, so an access performed twice shows only
through its order against the next access, and an access performed with
address 0 writes a read-only register. The head loaded for an older tile
cannot arise at full timing, because a head load ends within a few cycles of
its prep, so that case checks only that the outcome is allowed. The
specification does not tie the edge at which a write is performed to that of
a read, so where a read across ``rst_n`` was performed before the reset, the
write at the same offset may still land after it.
