Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and again later on the specification. Each row is a
failing case that they could show, with the fix now in the specification and
the test or run that covers it. Bench runs are named by their plusargs.

First review
------------

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
R1   high     Four-group tiles at two replays: a set    The scheduler releases sets from its own    bench ``test=workload`` (edge busy
              released only after its whole last        replay timing, each landing pair drains     100%, no underrun), ``test=mixed``;
              replay leaves group 0's last block 20 to  groups 0 and 1 first, staging is judged    the pipeline model
              25 cycles late, and 4 to 20% of edge      against the scheduled fill end, and the
              slots are empty.                          margin is a budget in the specification.
R2   high     A transposed tile after a forward one     A second read path loads a four-row head    bench ``test=mixed`` (latency stays
              needs four sub-block reads before its     buffer from the next tile's set, and every  8, lane 0 stays valid across the
              first column, so row 0 arrives at L + 3   replay starts from it.                     switch)
              with a gap on the edge.
R3   high     A parked group's clock is stopped, so     The top's ring node holds the group's gate  bench ``test=ring`` (all groups
              its ring node never answers and the       open from a frame addressed to it until     parked, then one streaming)
              daisy chain stalls.                       the response returns.
R4   high     Nothing opened the group gates during     Every gate enable is open while its         bench ``test=reset_main``;
              reset, so a parked group kept a staged    domain's reset is asserted, a group parks   the four-state reset check
              head through ``rst_n`` and replayed stale only after reporting its reset released,
              rows.                                     and the minimum ``rst_n`` length covers
                                                        synchronizer, enable flop, gate and the
                                                        partition's input registers.
R5   medium   Requests replayed the oldest staged       Each request is charged to the oldest       bench ``test=errors``; the message
              tile, so a zero mask or an underrun       descriptor with replays left; bad and       model checks which descriptor fills
              shifted every later tile by a slot.       errored tiles stay in the table with their  each slot
                                                        replay count.
R6   medium   A transposed tile at base[8:0] = 0x1C0    Base bits [8:0] are reserved and flagged;   bench ``test=errors`` (AR protocol
              issued block (0, 7) from 0xFC0 to 0x11BF, ARADDR[8:0] is always zero; a bad          assertion, flag and counter)
              across 4 KB.                              descriptor is never fetched.
R7   high     With every SRAM enabled a partition draws The IR runs feed each bump over its 16 um   floorplan IR run at 1.25 times; the
              1.39 W/mm2 from SRAMs alone; point feeds  pad footprint on M9, the split is 0.5%     sign-off ir check at both levels
              at checkerboard bumps give about 2.3%,    partition and 1.9% top, and the M8 and M9
              above the top's share.                    straps are sized from a floorplan IR run.
==== ======== ========================================= ========================================== =====================================

Lower findings taken in without a test of their own: the partial-load run is
defined (group 0 alone, transposed, two replays a tile, full-load data), and
the top's spine and fetch registers are clocked only when they take data, so
that idle power does not carry about 4,600 free-running flops.

Second review
-------------

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
S1   high     Block-by-block release lets the drain     A set is released only after the last       bench ``test=three_replays``; the
              write a block of a set while the last     replay's last read (partition edge S+126),  pipeline model (no write to a set
              replay still reads its other blocks, and  and the drain's slots start a pair         while it is read)
              every half-beat and every row use all     together once the first two groups' sets
              four banks, so one of them is lost.       are released, which keeps two replays
                                                        per tile at full rate.
S2   medium   The top's IR limits name a power only     Nothing to change in the limits: at the     the top's sign-off ir check
              for the landing SRAMs, so the partition   top the sign-off command counts each
              column could look unloaded.               hardened block at the power of its own
                                                        run, which includes its eight SRAMs at
                                                        2.5 mW.
S3   high     Judged per group at its own start, a      The request is decided once, before group   bench ``test=late``
              slightly late tile is replayed by some    0 starts, against the scheduled fill end
              groups and not by others.                 of every enabled group: all start or none,
                                                        and one underrun is counted.
S4   high     A ring reset alone lets a group's gate    Every group gate is open while
              close while its ``clk`` side holds a      ``ring_rst_n`` (synchronized to ``clk``)    bench ``test=reset_ring``
              request or an acknowledge, and the next   is asserted and until the group reports
              wake-up performs a stale access.          its ring handshake idle. The ring side
                                                        keeps address and data through the reset.
S5   high     Three-group tiles drained groups 0 and 1  A free drain slot takes the next group of   bench ``test=masks`` (mask 0111 at two
              then 2 and 3 take 272 cycles a tile,      the pair at once, so a three-group pair     replays keeps the edge full)
              more than two replays.                    drains in 80 cycles, 240 a tile.
==== ======== ========================================= ========================================== =====================================

Review of the top's closing changes
-----------------------------------

The scan ports of groups 2 and 3 left the plan's north edge, the top's M8 and
M9 mesh and its M7 straps over the partitions became denser, and an ECO step
follows routing. This review worked the layout of 6ef6ace against the kit's
rules, the pin plan, hold at FF and the shift mode.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
T1   high     Where the core M7 straps begin over the   The grid script removes the sliver arrays   sign-off drc on the top; the route and
              M6 strap above group 2, one-row V6 arrays after building the grid, and the            ECO steps stop on any router violation
              on M6 slivers stand 8 nm from the full    partition's M7 straps lie on the core's.
              array (88 pairs). The router left them    The route and ECO steps now fail when the
              without stopping the flow.                router leaves violations.
T2   medium   The pending list was emptied before the   Rows are removed only after the run that    sign-off's own pending check
              run that judged the change had ended.     judges them has passed.
T3   low      The moved scan ports lie at x = 184.2 to  The implementation notes give their        --
              189.1 um on the south edge, under the     positions.
              spine strip and group 3's west edge.   
==== ======== ========================================= ========================================== =====================================

Checked without a finding: the mesh's 2.0 um straps and 1.0 um pair spacing
(at the deck's limits), V7 and V8 spacing, every feed point on a strap of its
own rail inside its pad, IR (1.55% and 1.61%), M7 over the partitions (no
signal wires, 43% of tracks free), pins per edge (52 on the south edge in
4.9 um of 156 um), hold at FF on the short scan inputs (+28.2 ps sign-off,
+35.1 ps flat), shift setup (+56 ps at SS) and scan shift through all 61
chains. Not checked: DRC inside the partitions, and where the chip's test
access reaches the block, which the requirements leave open.

1.1 GHz grade
-------------

The plan's section on the 1.1 GHz grade was reviewed by one reader with the
requirements, the plan, the grade's draft limits and the 1.0 GHz release
figures. These are the faults that the reader could show, and where the grade
now covers them.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
G1   high     Port budgets drafted as shares of the     The grade keeps every outside budget in    sign-off's timing of both grades with
              period gave the parent 454.5 ps for an    ns, as for 1.0, and the block absorbs the   the locked budgets; the worst path of
              AXI4 input whose own estimate is about    91 ps; the scan ports keep their 500 ps    every port in the generated
              460 ps, and the scan ports 5 ns.          in the functional mode.                     integration tables of each grade
G2   high     A clock tree 20 ps faster makes the       The mean clk arrival at the top's           ``make clock-arrival`` (fails beyond
              array miss hold on ``edge_*`` by 20 ps,   registers stays within 10 ps of 498.5 ps    10 ps, seen failing at 469.9 ps); the
              since the parent clocks its side from     at SS and 283.1 ps at FF: the last ECO      integration tables of both grades
              the block's mean arrival.                 adds root delay to meet it.
G3   high     A grade-only RTL change applied to both   Every change for the grade is selected by   ``make release-compare`` in the 1.0
              grades would rebuild release 1.0 as       ``GRADE`` and builds in a folder of its     GHz grade's ``make signoff``: final
              something else.                           own; an RTL change would be a patch on a    netlists and DEFs against release
                                                        copy of ``rtl/``. None was needed.          1.0's checksums (seen failing on a
                                                                                                    changed DEF)
G4   medium   About 10% more power takes the drop at    The drop-in claim covers the bump map, not  both levels' ir check; the grade's
              1.25 times full load from 2.61% to about  the headroom; the integration notes give   figures in the integration notes
              2.87%, and the 0.39% of headroom that     each grade's drop and what is left of 3%.
              the 1.0 notes publish to about 0.13%.
G5   low      The locked testbench looked fixed at      Not a fault: the bench takes                every sign-off bench, gates and power
              1.0 GHz, so the power check's period      ``+period_ns``. The grade's design          run of the grade (sign-off adds the
              could not match.                          descriptions set ``clk`` at 0.909 ns, so    first clock's period to each run)
                                                        every run gets ``+period_ns=0.909``.
==== ======== ========================================= ========================================== =====================================

1.1 GHz grade, implementation
-----------------------------

The grade's implementation changed the floorplan and the budgets: pins taken
from release 1.0's floorplan, the partition's port budgets derived again from
the grade's top, root delay on the clock, M7 straps over the partitions at
1.8 um and extra M7 straps over the spine and the landing SRAMs' east side,
and hold padding only where hold misses. The review worked these changes
against the layout of run 8 of the run record 1.1 GHz grade: closing timing.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
R1   medium   The partition's budgets were not derived  The budgets were derived again from the     ``make partition-budgets``: every pin
              again from the final top: chain inputs    final top (runs 9 to 16), and a check       of every copy against the
              reached group 0 only 15 ps after the mean holds every pin to them. Open: on the       partition's constraints (seen failing
              arrival against a budget of 40 ps, and    signed-off layout 22 pins stay outside,     on run 8, 27 pins); the top's
              ``fill_data[139]`` of group 3 560 ps      by up to 15.5 ps, on paths that the top's   sign-off and flat timing for the
              against 540 ps.                           sign-off and flat timing pass in place.     paths in place
R2   medium   The budgets counted from the partition's  Each copy's mean comes from a flat session  ``make partition-budgets``
              mean register arrival alone, 28 to 30 ps  of both levels.
              after the copies' mean in place at SS
              (11 ps at FF), because the partition's
              constraints drive ``clk`` through a BUFx4
              where the top has its trunk.
==== ======== ========================================= ========================================== =====================================

Checked without a finding: every signal pin of both levels at release 1.0's
position (1,926 and 602), the root delay ahead of the group gates, so that
every register, gate and partition moves alike, the new M7 straps clear of
each other and of the partition edge by more than 0.1 um, and flat hold at
SS and FF with the 10 ps and 12 ps offsets. Not checked by the reader: DRC of
the new straps, IR and sign-off, which the grade's sign-off runs judged
afterwards.

1.1 GHz grade, chain crossings and extraction
---------------------------------------------

The second set of changes to the grade took the functional setup check off
the partitions' chain inputs, derived the partition's budgets again, gave
the extraction its via resistance and moved the top's last extraction to
OpenROAD, and let the last ECO remove hold cells that neither corner needs.
The review worked these changes against the layouts of runs 25 and 26 of
the run record 1.1 GHz grade: chain crossings, correlation and hold cells.
It ran the proof, the budget script and timing probes on copies, and no
sign-off.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
R3   high     The budget check lifted the setup         The lift is gone. The check lists the      ``make partition-budgets`` on run 26
              exception with a command that the layout  chain inputs under the exception as        (passes, 48 pins listed)
              tool lacks, so it stopped.                having no late budget.
R4   medium   Chain inputs under the exception were     Same fix: no late budget is claimed for    ``make partition-budgets``; the
              held to the shift budget with arrivals    them. Their setup is timed at 100 MHz by   shift mode of both sign-off runs and
              from the functional mode, so the check    the shift mode of sign-off and of flat     ``make flat-timing``
              could not fail.                           timing.
R5   medium   The top's own timing views would drop     The top's exception is skipped where its   ``make views GRADE=1100`` (setup
              the setup arcs of the partitions' chain   views are written, as the partition's is.  arcs of ``scan_in[9]`` in
              inputs, so a parent's shift mode would                                               ``duranta_tle_SS.lib``)
              not time them.
R6   medium   The proof was no own check of the         It runs with the grade's own checks. The   ``make signoff GRADE=1100``
              grade, so an ECO would not rerun it, and  cut stops where a listed bit drives
              whole-bus or part-select connections of   nothing. Open: whole-bus and part-select
              ``scan_in`` would escape the cut.         connections are still not cut (none in
                                                        today's netlists).
R7   medium   The spare-hold search took the first      The search sorts by slack.                 run 26's ECO log (227 cells removed),
              path group's path, not the worst, for a                                              ``make hold-cells-duranta_tle``
              chain that feeds several groups.
R8   low      The extraction's comment gave the wrong   The comment and the run record give the    the run record
              cause: the platform's RC settings, read   cause.
              with the constraints, leave the cut
              layers' via resistance in kOhm.
R9   low      The top's flow offset acts on the         Not a fault: run 26 brings the chain       ``make partition-budgets``
              partitions' chain outputs only through    outputs in at 692 ps against 755 ps.
              the repair.
R10  low      The partition's sign-off configuration    The comment follows the budget.            ``signoff validate``
              still said that chain inputs come 45 ps
              after the mean.
==== ======== ========================================= ========================================== =====================================

Checked without a finding: each chain input of both levels reaches exactly
one ``SI`` pin, through buffers and hold cells only. Every scan flop's
``SE`` comes from the ``scan_en`` port. The top's chain-input ports feed only
their partition's pins. Hold from them is still checked in the functional
mode, and the 1.0 GHz grade's outputs do not depend on any of these changes.

Release 1.2 (ECO 1)
-------------------

The ECO targets named below run at commit faee27e, where the ECO rules
were last part of the build.

The plan of release 1.2 (an error tag and a revision register at the top,
spare cells at both levels, done as an ECO on both grades' released layouts)
was reviewed before the ECO was built: cases were worked through it by
reading the requirements, the plan, the released specification, interface,
top RTL and Makefile, and sign-off's notes on frozen checks and ECOs.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
E1   high     The two error sources were a cycle apart  Both events are defined at their port      the bench's directed tests of the
              and the bad descriptor's moment was not   handshakes and registered once at their    error tag (a bad descriptor behind a
              visible at the ports: the scheduler       source; ``ERROR_TAG`` reads only those     full table while an older tile
              registers a bad descriptor at admission,  registers, and of two events in one cycle  errors, both in one cycle and one
              hundreds of cycles after its handshake    the beat's tile is taken with overrun      cycle apart in each order)
              at full load, so a descriptor E taken     set.
              before an older tile D errors would read
              as D in the RTL and as E at the ports.
E2   high     The new flops would leave full scan or    The new flops are scan flops stitched      ``make eco1-check-scan-shift`` and
              change the published chains, and spare    into chains 0 to 7 with lengths within     ``make eco1-check-floorplan-checks``
              scan flops would fail the chain check.    one (641 or 642); the chain checks pass    on the ECO layouts of both levels
                                                        over ``spare_*`` and say why.              and grades
E3   high     The ECO would go into the released        RTL and testbench changes are patches in   ``make eco-starts``: the starts'
              flow's ECO stages, so make would rebuild  ``eco/`` applied to a copy; the ECO reads  compare passes before the ECO stage
              the start with the change in it, and the  the untouched start into its own folder;   runs (``runs/release_1.0.sha256``,
              start would fail its checksums; the 1.0   constraint changes live in                 ``runs/release_1.1.sha256``)
              GHz grade's new exception and budgets     ``constraints/eco1/``, which only the ECO
              would change released files.              and its sign-off read.
E4   medium   Repairing only new and touched paths      The partition's ECO and sign-off run       the ECO configurations' sign-off of
              misses what the router disturbs: a        first and feed the top; after each ECO     all four levels, ``make
              rerouted block moved slack by up to 7 ps  every endpoint is timed at both corners    eco1-check-flat-timing``, ``make
              against margins of +5.1 ps (flat hold at  on wires extracted as sign-off extracts,   eco1-nets-duranta_tle``
              SS, 1.0 GHz) and +9.6 ps (top hold, 1.1   and repair may act on any path with start
              GHz).                                     cells held; the nets that the router
                                                        changed beyond the ECO's own are counted
                                                        against a target of 1%.
E5   medium   The 1.1 GHz start had no checksums, so    Release 1.1's list was written from its    ``make release-compare`` of both
              its compare could not run and nothing     build, and a clean clone of 17f8d04        grades, and the starts' compare in
              tied the ECO's start to the layout        rebuilt it equal byte for byte; the        ``make eco-starts``
              handed over.                              release compare covers both grades.
==== ======== ========================================= ========================================== =====================================

Lesser points taken into the plan: an overrun bit in ``ERROR_TAG`` for
events that arrive while it is valid, the clear as a write to 0x09, idle
power measured again for the new flops' clock load and the spares'
leakage, and the hold-cell cause fixed in the ECO or accepted with its
cause, since release 1.2 is the last change of the base layers.

Release 1.3 (ECO 2)
-------------------

The ECO targets named below run at commit faee27e, where the ECO rules
were last part of the build.

The plan of release 1.3 (``ERROR_TAG`` write-one-to-clear and ``REVISION``
0x0103 in metal alone, with the 1.1 GHz top's setup margin) was reviewed
before the change was made, by reading the requirements, the plan, the
released interface, integration notes, ECO 1 record, the top register and
ring node RTL, ECO 1's patches and spare scripts, the spare check and
sign-off's notes on frozen checks and equivalence.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
M1   high     Release 1.2's scoreboard cleared          The ring access record carries the write   the bench on the patched RTL, and the
              ``ERROR_TAG`` on every write to 0x09 and  data, the scoreboard models                same bench seen to fail on release
              three cases cleared with bit 15 at 0, so  write-one-to-clear (the write cut by a     1.2's RTL and on a copy whose clear
              a correct change failed the bench, and    ring reset included), and the cases tell   reads bit 7
              every clearing value had bit 7 equal to   bit 15 from every other bit (0x8000,
              bit 15, so a clear from bit 7 passed.     0x7FFF, 0x0080, a write-back with tag
                                                        bit 7 clear, the race swept with 0x8000
                                                        and 0x7FFF).
M2   high     The timing fix aimed at one end, but four Each candidate tap was run as a whole ECO  sign-off's timing and ``make
              ``u_desc_queue`` ends were under +10 ps   and timed on extracted wires before the    eco2-check-flat-timing`` of the 1.1
              at SS in the 1.1 GHz grade, and a spare   choice (``make eco2-candidates``); the     GHz ECO 2 top, ``make eco2-paths``
              buffer's wire can load the net as much    port-side spare buffer gives the check     with the four ends and the check's
              as the check did.                         its own tap.                               path in the record
M3   high     A ``layers`` list filled after the run    The layers were chosen from where the      the ``frozen`` check of both ECO 2
              cannot fail, ``base_layers`` holds only   pins and nets lie, set as the router's     tops, ``make eco2-nets`` (other nets
              cells and fill, and the router's repair   limits in a scratch session where every    rerouted, layers changed)
              could rip up untouched nets.              other net is fixed, and listed in
                                                        ``layers``; other nets touched are
                                                        counted against 0.1%.
M4   medium   The spare check failed every used spare,  The check reads the used spares from the   ``make eco2-check-spares`` on both
              and the clusters hold tie-low cells only. ECO's list of changes and holds every      ECO 2 tops, and ``make
                                                        other spare to the released rules;         eco2-spares-unlisted`` (fails with a
                                                        ``REVISION`` bit 0 reads bit 1's           used spare left out of the list)
                                                        tie-high.
==== ======== ========================================= ========================================== =====================================

Lesser points taken into the plan: the clear's data bit
``u_ring_node/data_hold[15]`` is held in ``ring_clk`` and read through the
released ``qualified`` crossing, so the record gives that path's slack and
polarity; the partition budgets (0.4 ps least margin on the 1.0 GHz grade)
are checked again on the ECO 2 layouts. Carried from the review of release
1.2: mutant 15 (group 1's ``ring_idle`` stuck at 0, so the group never parks
again after a ring reset) had no test, although the idle-power budget rests
on parking.

One decision changed after the first sign-off run of the 1.0 GHz top. Its
``frozen`` check listed M1 as changed, since sign-off counts each new V1
via on M1 for its pad on the cell's pin. The allowed layers now name those
pads, M1 left the ``layers`` list of both grades, and ``make eco2-nets``
still fails any M1 wire or patch.

Defects at the ports after release 1.3
--------------------------------------

RTL simulation of release 1.3's sources found three defects at the ports,
at both grades' periods and every layout count. They are mended in the RTL
and the top of both grades is laid out anew.

==== ======== ========================================= ========================================== =====================================
id   severity failing case                              fix                                        covered by
==== ======== ========================================= ========================================== =====================================
P1   high     A write to ``AXI_CTRL`` while ARVALID     ARCACHE, ARPROT and ARQOS load from        bench ``test=ring`` (write while
              waits for ARREADY changes ARCACHE, ARPROT ``AXI_CTRL`` only while ARVALID is low,    ARREADY holds a burst), the address
              and ARQOS before the handshake (AXI4      and hold with the address until the        check of every run
              A3.2.1).                                  handshake.
P2   high     Behind a table of used-up tiles a request A request is charged to the oldest         bench ``test=errors`` (both cases of
              finds no tile while a descriptor with     accepted descriptor with replays left, in  the report, three charges of a queued
              replays waits in the queue, and every     the table or else in the queue, which      descriptor, a bad one, one taken in
              later replay comes one request late with  keeps the rest and enters the table with   the cycle of a request, the head race
              another tile's data.                      them; the specification states the rule    sweep)
                                                        and when an entry is freed.
P3   high     ``ring_rst_n`` cuts ``ring_out_valid`` in ``ring_out_valid`` comes straight from its bench ``test=ring`` (reset 1 to 8 ns
              the middle of a ring cycle: it was ANDed  register, which the reset clears at its    after an edge), the edge check of
              with the asynchronously cleared           first ``ring_clk`` edge; the flow's bound  ``ring_out_valid`` in every run
              synchronizer, a path no timer follows.    on the path is gone.
==== ======== ========================================= ========================================== =====================================
