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
                        300 cycles, a request with no tile, an underrun (R5); R stalls
                        of 16, 17, 60 and 150 cycles in one full-load stream, with
                        pauses that bring it back, every request predicted (R stall
                        at full load)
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

R stall at full load
~~~~~~~~~~~~~~~~~~~~

The AXI slave can hold back the next beats due for a set number of cycles.
In the errors run one full-load stream (17 tiles, four groups, transposed, two
replays, requests every 128 cycles) takes four such stalls, each started at a
request so that it holds back the tile requested next. The scoreboard counts
the cycles in which R is idle with a burst outstanding, notes that count when
each tile lands and the cycles by which requests come later than 128 after
the one before, and decides every request from the difference by the rule of
the specification (slack of 16 cycles for a first replay, 144 for a second).
The scoreboard then holds the lanes to that decision, so a request predicted
on time must replay with its own data and one predicted to underrun must
leave the edge invalid.

===== ====================== ================================================
stall pauses after it         requests that must underrun
===== ====================== ================================================
16    16                      none; ``UNDERRUN_COUNT`` and ``FLAGS`` read 0
17    1, then 16              first replays of the next two tiles;
                              ``UNDERRUN_COUNT`` 2 and ``FLAGS`` 0x01
60    43, then 1, then 16     first replays of the next three tiles, the third
                              after the pause of 43 (lag 17)
150   134                     both replays of the next two tiles
===== ====================== ================================================

A pause that leaves the lag at 16 brings the next tile back on time, which
the requests after each last pause check. All registers are read at the end.
The threshold was found with a sweep in the four-state simulator that is not
kept in the bench: one stall of 12 to 40 cycles, then stalls of 16 and 17
cycles at eight points of a tile's fetch and at read latencies of 10, 30, 50
and 56 cycles. A stall of 16 never cost a replay and one of 17 always did, and
stalls of 144 and 145 cycles separate the loss of one replay from the loss of
both. The pauses were swept the same way, one at a time and split in two.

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

With the R stalls at full load added to the errors run (working tree on
ab5e94f), ``signoff run signoff/duranta_tle.toml --only
lock,design,bench,coverage -j 4`` passed in 125 s: all twelve runs, lines at
99.5% and branches at 98.1%. The errors run now ends at 26 us of simulated
time instead of 15 us, and the twelve runs took 8.6 s together in Verilator.
The errors run also passes in the four-state simulator.

Surviving mutants
~~~~~~~~~~~~~~~~~

On the same tree ``signoff run signoff/duranta_tle.toml --only mutants -j 4``
drew the same mutants, caught 26 of 30 and 20 of 20 in control logic (one
replaced as equivalent) in 313 s, and left the same four survivors. None of
them changes anything that the specification defines at the ports, and none
of the equivalence proofs that were tried passed:

====== ====================================== =====================================================
mutant change                                 why no test catches it, and the proof
====== ====================================== =====================================================
10     ``u_group0.prep`` (the ``replay_prep`` The partition would load its head buffer after a
       input register) not reset              reset if ``replay_prep`` were high in the last cycle
                                              before release. The top's own ``replay_prep``
                                              register resets on the same reset, and no prep is
                                              sent before a tile is written. Undecided at the top
                                              with group 0 expanded, with budgets of 1,200 and
                                              2,400 s.
15     ``u_gate1.ring_idle`` stuck at 0       Group 1 never parks again after a ring reset, which
                                              shows in power only. At the top with group 1
                                              expanded the checker finds a difference only at the
                                              clock pins of group 1's staging SRAMs, which are
                                              compared as boxes and now get edges while idle
                                              (exit 1 after 33 s).
16     stage 2 of ``u_group0``'s ring reset   Group 0's ring side takes one more ``ring_clk`` edge
       synchronizer not reset                 after ``ring_rst_n`` asserts. At the ports this shows
                                              only where node 1 took the last byte of a write in
                                              the cycle before: the mutant then performs the
                                              write, the design drops it. The specification
                                              leaves open when the request rises, so both are
                                              allowed. Not equivalent, so no proof.
24     ``u_landing.position_block[3]``        A pair drains only after all eight of its bursts
       reset to 4                             were recorded, which writes every entry. Undecided at
                                              the top with the partitions as boxes (900 s). The
                                              landing buffer alone is not equivalent, because
                                              there a pair may land without records.
====== ====================================== =====================================================

``tools/mutant_proofs.sh`` (``make mutant-proofs``) runs the proofs. For
each mutant it copies the RTL twice, gives the mutated instance and, where it
is a partition, that partition a module of their own in both copies, applies
the patch from ``tests/mutants/`` to one, synthesizes it and asks the
equivalence checker two things: that the netlist is the mutated RTL (mode
replace), and that from a reset of 16 cycles it acts as the original RTL at
the ports of the top (mode reset, both clocks, ``test_mode`` and ``scan_en``
at 0, the other partitions compared at their pins). Only exit 0 of both is a
pass. On mutant 24 with the landing buffer as the unit
(``tools/mutant_proofs.sh --unit tle_landing 24``) the first passes and the
second fails with a difference in frame 5 (exit 1), so the script fails, as it
also does when the checker is missing. Since no proof has finished, the
target fails today.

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
hop counts above 4 are not exercised. The R stall rule is checked in the
full-load stream alone and only for pauses that follow a stall. A pause before
a stall lets the stream absorb more than 16 cycles, which the specification
leaves open.

Some model cases leave little at the ports. Every ring register takes a
repeated write without change, so an access performed twice shows only
through its order against the next access, and an access performed with
address 0 writes a read-only register. The head loaded for an older tile
cannot arise at full timing, because a head load ends within a few cycles of
its prep, so that case checks only that the outcome is allowed. The
specification does not tie the edge at which a write is performed to that of
a read, so where a read across ``rst_n`` was performed before the reset, the
write at the same offset may still land after it.

1.1 GHz grade
-------------

The testbench is locked for the grade: ``tb/`` equals the locked copy
(``signoff lock``), and its pending list is empty. The grade's design
descriptions give ``clk`` as 0.909 ns, so sign-off adds ``+period_ns=0.909``
to every run of the bench, its gate-level runs and its power workload. In
the grade's top sign-off on the layout of 296b4d5 all twelve runs passed on
the RTL and on the netlists, with the edge busy 100% of the workload window
and a replay latency of 8 cycles in every run; lines were covered to 99.5%
and branches to 98.1%, and the mutation check caught 26 of 30 mutants and
20 of 20 of the control set, as for release 1.0, with the same four
survivors (the RTL is the same). The scan shift check passed on the grade's
final netlists (13 and 61 chains, at 100 MHz as for release 1.0). The
four-state reset check runs on the RTL, which the grades share, with the
locked bench's own 1 ns clock, so it does not depend on the grade.

The grade brought five checks of the project's own, each seen to fail on a
bad input before it passed:

========================== ===================================================== ==========================================
check                      what it holds                                         seen to fail on
========================== ===================================================== ==========================================
``make clock-arrival``     mean clk arrival at the top's registers within 10 ps  the grade's first layout, 469.9 / 266.2 ps
                           of release 1.0's 498.5 ps (SS) and 283.1 ps (FF)
``make lef-compare``       both levels' abstracts against release 1.0's, pin     the layouts before release 1.0's pins
                           for pin and shape for shape                           (586 of 602 partition pins moved), and a
                                                                                 copy with one pin moved by 0.1 um
``make release-compare``   release 1.0's final netlists and DEFs, byte for byte  a copy of the top's DEF with one line added
``make partition-budgets`` every pin of every partition copy against the         run 8 (27 pins) and run 22 (191 pins);
                           partition's constraints                               passes from run 26
``make scan-setup-proof``  with ``scan_en`` at 0, the partitions' chain inputs   the same proof with ``scan_en`` free,
                           change no register and no output of either level      which finds a difference at both levels
                           (equivalence against a copy with them cut)
========================== ===================================================== ==========================================

Release 1.2: error tag and revision
-----------------------------------

Release 1.2 adds two read-only registers to ring node 0. ``ERROR_TAG``
(0x09) holds the tag and cause of the first error event since the last
clear, with an overrun bit for every later one, and ``REVISION`` (0x0A) reads
0x0102 from tie cells. The testbench change is the patch eco/tb.patch, which make applies to a
copy of tb/ with the RTL patch; the released bench stays as it is. It
checks both registers at the ports as the interface description defines
them (Top registers, Error tag), and was written from that description, not
from the RTL. Every run of
the released bench keeps its name and all its checks, and the new cases sit
in the ``errors`` and ``ring`` runs. The file lists of the four-state
simulator now also name the kit's models of the tie cells.

Model
~~~~~

The scoreboard takes the two events where the interface description defines
them. A bad descriptor is an event at its ``desc_valid``/``desc_ready``
handshake, with the tag from ``desc_data[60:53]``. An errored beat is an
event at its R handshake with ``m_axi_rresp`` 2 or 3, and it carries the tag
of the tile whose burst it belongs to and its response as the cause. An
event taken at edge E reaches the register at E + 1. The first event since a
clear loads the tag and cause and sets ``[15]``, and every later one sets
``[14]``. Of two events at one edge the beat is loaded. ``rst_n`` clears the
register and ``ring_rst_n`` does not.

The ports do not show the edge at which a ring write is performed, so while
a write to 0x09 is in flight the model keeps both the cleared and the
uncleared value, since the clear may fall on any edge of the access. A read
of 0x09 must return a value that one of these states held during the read,
and the read then drops the states that did not. The ring master reports the
start and end of every access to the scoreboard, so every read of 0x09 and
0x0A in every run is checked, and a read of 0x0A must return 0x0102. The
register checks that close each phase read both registers, so all twelve
runs read them.

Directed cases
~~~~~~~~~~~~~~

The cases use tiles of group 0 with one replay, which the block fetches
without a request, and bad descriptors of all five kinds in turn (base bits,
layout, both reserved fields and a zero mask).

=============== ====== ====================================================================
case            run    what it checks
=============== ====== ====================================================================
causes          errors A bad descriptor (cause 1), an SLVERR beat (2) and a DECERR beat (3)
                       are each read and then cleared by a write of 0000, FFFF or C3A5.
                       Of two errored beats of one tile the first is loaded and the second
                       sets ``[14]``. Writes to ``REVISION``, ``FLAGS`` and
                       ``ERROR_COUNT`` and a ring reset leave the register, and ``rst_n``
                       clears it.
full table      errors Four tiles fill the tile table and a bad descriptor waits in the
                       queue while R is held for 200 cycles. The errored beat of the second
                       tile comes later, so the register holds the bad descriptor with
                       ``[14]``. The five tiles are then charged in order and every
                       register is checked.
one edge        errors A bad descriptor and an SLVERR beat at one edge load the beat's tile
                       with ``[14]``. With DECERR after an earlier bad descriptor,
                       ``[9:0]`` holds and ``[14]`` is set.
one edge apart  errors The descriptor one edge before the beat, and the beat one edge
                       before the descriptor. The older event is loaded with ``[14]``.
clearing write  errors Two bad descriptors one edge apart meet a clearing write, the first
                       from 4 edges before to 1 edge after the edge of the write (table
                       below).
ring access     ring   A write to ``REVISION`` is ignored and a write to a clear
                       ``ERROR_TAG`` leaves it clear. A bad descriptor is read back, kept
                       through a ring reset with a frame sent during it, and cleared by a
                       write of 0001. Both registers are read six times while group 1
                       streams.
=============== ====== ====================================================================

For the two meeting cases the bench holds R until all eight bursts of the
tile are out and then releases it, so that the first beat, which carries the
error, is taken at the second edge after the release. The descriptor is
pushed for a chosen edge, and the bench checks the edges of both handshakes
before it reads the register.

For the clearing write the bench first finds the edge at which the clk side
performs a write to node 0. It sends a write to ``AXI_CTRL`` from a falling
clk edge just after a ``ring_clk`` edge and watches ``m_axi_arcache``, which
shows ``AXI_CTRL[3:0]`` at the port. The write to 0x09 is then sent from the
same phase, so it is performed at the same edge W, because the ring handshake
does not depend on the address. W lies 52 edges after the phase at 1.0 ns and
57 at 0.909 ns. Before the write the register holds an older bad descriptor
with ``[14]``.

==================== ================================== ====================================
first descriptor at  events reach the register          ``ERROR_TAG`` after the write
==================== ================================== ====================================
W - 4 or W - 3       both before the clear              0000
W - 2                the first before, the second at    the second descriptor, ``[14]`` clear
                     the clear
W - 1 or W           the first at or after the clear    the first descriptor, ``[14]`` set
W + 1                both after the clear               the first descriptor, ``[14]`` set
==================== ================================== ====================================

Results
~~~~~~~

``signoff run signoff/duranta_tle_eco1.toml --only
design,bench,coverage,mutants -j 4`` on the patched sources passed all four
checks. The twelve runs passed in Verilator in 16.7 s together (14.2 s in an
earlier run of the same sources on a less loaded machine), and every run also
passes in the four-state simulator at 1.0 ns and at 0.909 ns.

================= ======== ================ ===========
run               time (s) simulated (us)   new cases
================= ======== ================ ===========
workload          0.15     8
mixed             0.64     35
masks             0.48     48
layouts           0.16     11
errors            0.97     48               yes
ring              0.71     46               yes
reset_main        5.03     394
reset_ring        6.86     631
reset_both        0.26     15
three_replays     0.61     55
late              0.51     51
random +seed=1    0.37     21
================= ======== ================ ===========

Lines were covered to 99.5% (1,150 of 1,156) and branches to 98.2% (490 of
499). Every line and branch of the new RTL is reached. The points not reached
are those of release 1.0 (the dropped burst of the fetch, two arms of the
ring node, the skip masks of the scheduler and the ``REPLAY_COUNT`` clear).
The mutation check caught 26 of 30 mutants and 20 of 20 in control logic
(one proved equivalent). The draw now holds one mutant of the new register, a
clear forced in the overrun logic, which the ``errors`` run catches, and the
four survivors of release 1.0 appear again as mutants 11, 15, 16 and 24.

Each new check was seen to fail on a bad input. The release 1.1 RTL reads
0x09 and 0x0A as zero and fails the ``workload``, ``errors`` and ``ring``
runs. Copies of the release 1.2 RTL with one change each fail in the
four-state simulator as follows.

========================================================== =======================================
change                                                     failing check (run)
========================================================== =======================================
a clearing write drops an event that reaches the register  clearing write, W - 2 reads 0000
at its edge                                                (errors)
the bad descriptor loaded when both events meet            one edge (errors)
``[14]`` left clear when both events meet                  one edge (errors)
``[14]`` never set once ``[15]`` is set                    register checks (errors, random)
DECERR reported as SLVERR                                  causes (errors)
``[15]`` without a reset                                   first read of 0x09 unknown (errors,
                                                           ring)
``ring_rst_n`` clears the register                         read after the ring reset (errors,
                                                           ring)
========================================================== =======================================

A stand-in of the register that took a bad descriptor when it entered the
tile table, rather than at its handshake, failed the full table case.

Mutants of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Each patch of the surviving mutants was applied to a copy of the release 1.2
RTL, with the mutated instance in a module of its own, and all twelve runs
still pass on each in the four-state simulator. The sign-off draw on the
release 1.2 RTL leaves them alive in Verilator as well. For none of them does
the specification define a difference at the ports, so no test was added.

====== ===================================================================================
mutant why the specification defines no difference
====== ===================================================================================
10     The partition's ``replay_prep`` register takes its input in reset instead of 0.
       ``rst_n`` resets every partition with the top, and the top sends nothing to a group
       before it reports ``stat_reset_done``, so the input is low from the first edge of
       the reset to its release. The register is therefore 0 at release after any reset of
       at least the minimum 16 cycles.
15     Group 1 never parks again after a ring reset. The specification defines parking as
       the group's clock gate closing. No register or port reports it (``STATUS`` holds
       head ready, head set and busy, and ``PARK_CTRL`` only allows parking), and the
       response time of a ring access is not specified. The ring bytes of the ``ring``
       run were equal cycle for cycle on the design and on the mutant. The difference is
       in power alone.
16     Group 0's ring side takes one more ``ring_clk`` edge after ``ring_rst_n`` asserts,
       which performs a write whose last byte node 1 took in the cycle before. The
       specification leaves open when the request rises, so both outcomes are allowed,
       and the mutant is left as it is.
24     Entry 3 of the landing buffer's block positions resets to 4. Every tile fills whole
       pairs of eight bursts and a pair drains only once all its beats have landed, so
       each entry is written before it is read after any reset.
====== ===================================================================================

Not tested
~~~~~~~~~~

The clearing write case relies on a write to 0x09 being performed at the same
edge as a write to ``AXI_CTRL`` sent from the same phase, because only the
second shows at the ports. A write to 0x09 cut by a ring reset is modelled
(performed at most once, within 200 cycles) but not exercised, and RRESP 1
(EXOKAY) is never driven. That a change of the metal layers alone can set ``REVISION`` is
a property of the layout, outside the bench.
Gate-level runs were not part of this check.

Release 1.3: write-one-to-clear error tag
-----------------------------------------

Release 1.3 changes two things that the bench sees at node 0 of the ring.
``ERROR_TAG`` (0x09) becomes write-one-to-clear, so a ring write clears the
whole register only when its data bit 15 is 1 and any other write leaves it
as it is. ``REVISION`` (0x0A) reads 0x0103. The testbench change is the patch
eco/tb_eco2.patch, which make applies after release 1.2's patches and the
RTL change of release 1.3. The released bench and release 1.2's patch stay
as they are. It was written from the interface description (Top registers,
Error tag), not from the RTL. Every run keeps its name and all its checks.
The new cases sit in the ``errors`` and ``ring`` runs, and the parking check
in the ``ring``, ``reset_ring`` and ``reset_both`` runs.

Model
~~~~~

Release 1.2's scoreboard cleared ``ERROR_TAG`` on every write to 0x09, and
three of its cases cleared it with bit 15 at 0 (0000, 0001 and the race
sweep's 5A5A), so the release 1.3 RTL failed that bench. The note that the
ring master hands to the scoreboard for each access now carries the write
data. A write to 0x09 with bit 15 at 1 is modelled as before, with the clear
on any edge of the access and a read keeping only the states that held its
value. A write with bit 15 at 0 changes nothing in the model. A clearing
write cut by a ring reset is still performed at most once, within 200 cycles,
and a cut write with bit 15 at 0 can never clear the register, because it is
performed with its own data. A read of 0x0A must return 0x0103.

Directed cases
~~~~~~~~~~~~~~

Every tag in the new cases has bit 7 clear. The write data therefore tells
bit 15 from every other bit: 8000 has bit 15 alone, 7FFF every bit but 15,
0080 only bit 7, and a value read back from the register has bit 15 set and
bit 7 clear.

=============== ====== ====================================================================
case            run    what it checks
=============== ====== ====================================================================
causes          errors While the register is clear, writes of 7FFF and 0080 leave 0000.
                       A bad descriptor is captured four times, each after ``rst_n``, and
                       then written with 0000, 7FFF, 0080 or 8000. The first three leave
                       it and 8000 clears it. An SLVERR value is read and written back,
                       which clears it, and a DECERR value is cleared by C3A5. Two errored
                       beats of one tile leave ``[14]`` set, and 7FFF keeps that value.
                       Writes to other registers and a ring reset leave it, ``rst_n``
                       clears it.
write and event errors A write racing two bad descriptors taken one edge apart, the first
                       from 4 edges before to 1 edge after the edge of the write, with
                       8000 and two older descriptors captured (release 1.2's sweep), with
                       7FFF and one older descriptor, and with 7FFF on a clear register
                       (table below). 18 trials.
cut write       errors A write of 8000 or 7FFF to a register holding a bad descriptor, cut
                       by ``ring_rst_n`` at 12 points from 3.7 to 190.7 ns into the
                       access. 7FFF must leave the register. After 250 cycles a second
                       bad descriptor must find the register as the read after the cut
                       left it, so the cut write was performed at most once and not late.
ring access     ring   7FFF and FFFF on a clear register leave 0000. A bad descriptor is
                       kept through a ring reset with a frame sent during it, kept by a
                       write of 0001 and cleared by 8000.
parking         three  Groups allowed to park by ``PARK_CTRL`` have no clock edge while
                       idle, groups not allowed have one in every cycle (``ring``,
                       ``reset_ring`` and ``reset_both``, section below).
=============== ====== ====================================================================

In the race the bench first finds the edge W at which a write to node 0 is
performed, from a write to ``AXI_CTRL`` that shows at ``m_axi_arcache``, as
in release 1.2. It now also notes the phase of ``clk`` at the ``ring_clk``
edge that starts that write, and starts the write to 0x09 from a later
``ring_clk`` edge with the same phase. At 1.0 ns the phase never changes. At
0.909 ns it drifts by some picoseconds a ring cycle, and before this was
added W moved by one edge in two of the six 8000 trials. Release 1.2's sweep
passes at 0.909 ns, where its trials fall on other phases. W is 52 edges at
1.0 ns and 57 at 0.909 ns.

==================== ============================== ===================================
first descriptor at  write of 8000, two older       write of 7FFF
==================== ============================== ===================================
W - 4 or W - 3       0000                           one older: that descriptor with
                                                    ``[14]``
W - 2                the second descriptor alone    register clear before: the first
                                                    descriptor with ``[14]``
W - 1, W or W + 1    the first descriptor with
                     ``[14]``
==================== ============================== ===================================

With 7FFF the outcome does not depend on the lead, as if no write had come.

Parking
~~~~~~~

Parking cannot be seen at the ports, and sign-off's bench may not look inside
the design. The bench therefore counts rising edges at the ``clk`` pins of
``u_group0`` to ``u_group3`` only when it is built with
``TLE_TB_PARK_PROBE``. The simulator's file list ``tb/duranta_tle_tb.f``
defines it, and the Verilator build of sign-off does not. A run built without
it prints ``INFO parking NOT CHECKED`` with the number of checks skipped
before its verdict. The partitions are macros of the top, so the instances and their
``clk`` pins have the same names in the final netlists. A gate-level run
with the probe was not made.

The design description (Clock gating and parking) says when a group must be
parked: no fill, prep or replay on the way, ``stat_busy`` low, no ring access
to it in flight, its reset released, and after a ring reset once it reports
its ring handshake idle. It gives no time for the gate to close, so the bench
reads ``PARK_CTRL``, waits 200 cycles with no access in flight and then
counts edges for 100 cycles. A group that ``PARK_CTRL`` allows to park must
show none, and a group that it does not allow must show at least 99.

======================================= ========== ===================================
point                                   run        groups allowed to park
======================================= ========== ===================================
after reset, all groups idle            ring       all (0x000F)
``PARK_CTRL`` 0x0005                    ring       0 and 2 (1 and 3 keep their clocks)
after a ring reset                      ring       all
after the ring reset sweep              reset_ring all
after both resets and a stream          reset_both all
======================================= ========== ===================================

The bench reset itself holds ``ring_rst_n`` longer than ``rst_n``, so the
first point already follows a ring reset.

Results
~~~~~~~

``signoff run signoff/duranta_tle_eco2.toml --only
design,bench,coverage,mutants -j 4`` on the patched sources passed all four
checks in 15 minutes. The twelve runs took 17.0 s together in Verilator
(16.7 s in release 1.2's record).

================= ======== ================ ==============================
run               time (s) simulated (us)   new or changed cases
================= ======== ================ ==============================
workload          0.12     8
mixed             0.38     35
masks             0.66     48
layouts           0.21     11
errors            0.73     87               causes, write and event, cut
                                            write
ring              0.79     47               ring access, parking
reset_main        4.44     394
reset_ring        7.31     631              parking
reset_both        0.24     15               parking
three_replays     1.01     55
late              0.79     51
random +seed=1    0.36     21
================= ======== ================ ==============================

The errors run now ends at 87 us instead of 48 us and the ring run at 47 us
instead of 46 us. The other runs simulate as long as before, since the
sign-off build skips the parking checks. Lines were covered to 99.5% (1,150
of 1,156) and branches to 98.2% (490 of 499), with the same points left as
in release 1.2. The mutation check caught 26 of 30 mutants and 20 of 20 in
control logic (one proved equivalent). It left mutants 11, 15, 16 and 24
alive, which are release 1.0's four survivors, as in release 1.2's draw. The
one mutant of the error tag in the draw (mutant 10, a clear forced in the
overrun logic) is caught by the errors run, and none falls on the new bit 15
term.

With the parking probe built, the twelve runs pass in Verilator at 1.0 ns
and at 0.909 ns (21.1 s together at 1.0 ns, on a machine shared with other
sign-off runs), and in the four-state simulator at both periods. In the
errors run at 1.0 ns, eight of the twelve cut writes of 8000 cleared the
register and four left it. No write ended before its reset.

Seen to fail
~~~~~~~~~~~~

The new bench, built with the parking probe, fails on these RTL copies in
Verilator and in the four-state simulator, with the same runs and messages in
both.

=============================== ========================= =========================================
RTL                             failing runs              messages
=============================== ========================= =========================================
release 1.2                     all twelve                "REVISION reads 0102, expected 0103"
                                                          in every run. In errors "ERROR_TAG
                                                          after a write of 0000 ... reads 0000,
                                                          expected 8159", the same for 7fff and
                                                          0080, nine of the twelve race trials
                                                          with 7FFF and the cut writes of 7FFF.
                                                          In ring "ERROR_TAG after a write of
                                                          0001 ... reads 0000, expected 8115".
release 1.3 with the clear on   errors, ring              "ERROR_TAG after a write of 7fff ...
data bit 7 instead of bit 15                              reads 0000, expected 815a", the same
                                                          for 0080, "after a write of 8000 ...
                                                          reads 815c, expected 0000", "after
                                                          writing back 825d ... reads 825d,
                                                          expected 0000" and 15 of the 18 race
                                                          trials. In ring "after a write of 8000
                                                          ... reads 8115, expected 0000".
release 1.3 with mutant 15      ring, reset_ring,         "group 1 not parked after reset: 100
(``u_gate1.ring_idle`` stuck    reset_both                clock edges in 100 idle cycles,
at 0)                                                     PARK_CTRL 000f", and the same after a
                                                          ring reset, after the ring reset sweep
                                                          and after both resets and a stream
=============================== ========================= =========================================

The three race trials that pass on the bit 7 copy are those with 7FFF on a
clear register and the first descriptor at W - 1 or later, where a clear at
W changes nothing. The same trials pass on release 1.2. The mutant was
applied as its patch to a copy of the release 1.3 RTL in which ``u_gate1``
has a module of its own. The bit 7 copy and the mutant copy are not kept.

``make park-check`` runs the three runs that hold the parking check with
the probe, at the grade's period, and ``make park-mutant`` applies mutant 15
to a copy in the same way and must see the ring run fail; both are part of
the own checks of ``make signoff``. Mutant 15 is caught only where the probe is
built. Sign-off's bench is built
without it, and sign-off simulates its mutants on a flattened netlist of the
RTL, in which ``u_group1`` no longer stands as an instance. A trial with the
probed ring run added as a second bench of the sign-off configuration did
not build there for that reason. Sign-off's mutation check therefore still
leaves mutant 15 alive.

Not tested
~~~~~~~~~~

The parking check does not run in sign-off, neither on the RTL nor at gate
level, and its limit of 200 cycles is the bench's own, since the design
description gives none. The race still relies on a write to 0x09 being
performed at the edge of a write to ``AXI_CTRL`` sent at the same phase. The
response data of a write to 0x09 or 0x0A is not checked. The cut write case
takes a write that was not performed by the next read as never performed,
as the ring reset cases of release 1.2 do for ``PARK_CTRL`` and
``SCRATCH``. Writes to 0x09 in the cycle of an errored beat (rather than a
bad descriptor) are not raced.

Port repairs: AR attributes, queued descriptors, ring reset
------------------------------------------------------------

Three defects at the ports were mended in the RTL (the specification's
Fetch and landing, Descriptor, Replay requests and Resets sections give the
rules). The bench checks each of them, in the runs that already exist:
sign-off takes at most twelve bench runs, and the design description lists
twelve.

The address channel is checked at every edge of every run. A burst must
carry ``AXI_CTRL`` as it stood when its ARVALID rose, and ARADDR, ARLEN,
ARSIZE, ARBURST, ARID, ARLOCK, ARCACHE, ARPROT and ARQOS must hold until
ARREADY takes it. While no burst is presented, ARCACHE, ARPROT and ARQOS
follow ``AXI_CTRL`` one edge behind. The ring run holds ARREADY low under the
first burst of a tile and writes 0x0A5C to ``AXI_CTRL``, then checks that the
waiting burst is taken with 3, 0 and 0 and that the next burst carries 12, 5
and 10. The probe that finds the edge at which a node 0 write is performed
reads ARCACHE, which now shows the write one edge later, and counts that
edge off; it fails if ARVALID is high while it runs.

The scoreboard charges every request to the oldest accepted descriptor with
a replay left, whether its tile is in the table or it waits in the queue,
counted from the cycle after its handshake. A tile whose replays are all
charged before its first burst must not be fetched, and a burst of it fails
the run (within 4 cycles of its first ARVALID either outcome is accepted).
The errors run fills the table with four tiles that have no replays left
behind a slow fetch and then charges requests to queued descriptors:

=============================== ========================================================
case                            what it checks
=============================== ========================================================
four-group tiles, R 300 cycles  the request after E's handshake is charged to E
after each handshake            (UNDERRUN, ``LAST_TAG``), the next one to F
one-group tiles, R 700 cycles   the same where the fetch gives B, C and D up at once
E with four replays             charged three times while queued, then replays the last
bad E                           charged in the queue, counted as ERROR
E taken in the cycle of a       that request counts NO_TILE, the next is charged to E
request, table and queue full
head race                       a request swept over 16 edges meets E in the cycle it
                                moves from the queue into the table
=============================== ========================================================

Each case reads ``UNDERRUN_COUNT``, ``ERROR_COUNT``, ``NO_TILE_COUNT``,
``REPLAY_COUNT`` and ``LAST_TAG``, counts the bursts of every tile and
replays the following tile against its data.

From the first ring reset on, every run checks that ``ring_out_valid``
changes only at a rising ``ring_clk`` edge, so every later ring reset is
covered (677 of them in ``reset_ring``). The ring run also asserts
``ring_rst_n`` 1 to 8 ns after the edge that sent the first byte of a
response and holds it 45 ns, checks that ``ring_out_valid`` stays high to the
next edge and is low from it, and reads ``ID`` again after each release.

Results
~~~~~~~

With the new bench every run passed on the mended RTL at 1.0 ns and 0.909
ns, with ``LAYOUTS`` at 4, 8 and 16, in the four-state simulator (72 of 72)
and in Verilator at ``LAYOUTS`` = 8 (24 of 24). On release 1.3's RTL the same
bench fails:

========================== =========== ==============================================================
defect                     runs        messages
========================== =========== ==============================================================
AR attributes              ring        ``AR payload changed while m_axi_arvalid waited: ARCACHE
                                       ARPROT ARQOS``; the waiting burst taken with 12, 5 and 10
queued descriptors         errors      ``LAST_TAG ... reads 00c0, expected 00c1``; ``NO_TILE_COUNT
                                       reads 0002, expected 0000``; bursts of a tile whose replays
                                       were all charged; ``lane 0 row 0 of request 66 (tile 157):
                                       b0d2, expected 545b``
ring_out_valid             ring,       ``ring_out_valid changed to 0 1.000 ns after a ring_clk
                           reset_ring  edge`` for each offset; 118 such errors in ``reset_ring``
========================== =========== ==============================================================

Seventeen hand mutants of the mended logic (the fresh-entry exclusion, the
replay count and its decrement, the spent flag, the charge priority, tag,
bad and head flags, the NO_TILE condition, the head charge at admission, the
ARVALID hold and reset value of the attribute register, and the
``ring_out_valid`` gating) were all caught. Sign-off's whole run of the 1.0
GHz top (run record Top laid out anew) passed bench, coverage (lines 99.7%,
branches 99.0%) and mutants (26 of 30, and 20 of 20 in control logic). Its
survivors are the four of the earlier releases, with the reasons given
above: ``u_group0.reset_n`` of the prep logic stuck at 1, mutant 15 of
``u_gate1.ring_idle``, the ring reset synchronizer's ``stage2`` never reset,
and a constant bit of the landing buffer's position write.

Not tested
~~~~~~~~~~

``LAYOUTS`` cannot be set from a simulator's command line, because the RTL
defines it without a guard, so the runs at 4 and 16 were made on copies of
the RTL with that define edited, and sign-off runs 8 alone. ``reset_ring``
takes 6 to 10 s in Verilator, beyond the 6 s per run that the design
description gives. Whether a descriptor was charged in the queue or in the
table is inferred at the ports (its older tile had not landed), and the head
race sweep assumes that the entry frees within 16 edges of the descriptor's
first burst. ARCACHE while ``rst_n`` is asserted, ``ring_out_valid`` before
the first ``ring_clk`` edge of the start-up reset, and a write to
``AXI_CTRL`` cut by a ring reset are not checked.
