ECO 2 (release 1.3)
===================

ECO 2 changes the top level of both grades in metal alone, on release 1.2's
final layouts: ``ERROR_TAG`` becomes write-one-to-clear on data bit 15,
``REVISION`` reads 0x0103, and on the 1.1 GHz grade the bad-descriptor check
gets a tap of its own on ``desc_valid``. The partitions are release 1.2's.
Figures below come from the working tree at the commits named with them
(layouts equal to those that the release run rebuilds, see the release
record) unless a line names the release run.

How the change is made
----------------------

``make eco2-duranta_tle`` (``GRADE=1100`` for the other grade) runs three
sessions on a copy of release 1.2's final top, taken only after
``runs/release_1.2.sha256`` matched:

#. The connection edits (``flow/eco2_plan_1000.tcl``,
   ``flow/eco2_plan_1100.tcl``): the nearest free spare of the kind is
   released from dont_touch, its inputs are taken off the cluster's tie and
   its pins are connected. The session then checks that every cell has the
   master, place and orientation of the start, clears the wires of the
   changed nets and writes the edited DEF and the list of changes.
#. A scratch session on a copy of that DEF in which every other net is
   special, its wires and vias written as fixed shapes
   (``flow/eco2_scratch.py hold``). The global and detailed routers route
   the changed nets alone, with the grade's layer limits
   (``flow/eco2_route.tcl``), and finish with no violation.
#. Their wires are spliced into the edited DEF (``flow/eco2_scratch.py
   splice``), which becomes the final database; extraction runs as
   sign-off extracts, and every endpoint is timed at both corners with the
   port budgets counted from the register that the mean arrival gives on
   the extracted wires.

A first version routed in place with the level's own layer range and only
the global router held to M2 to M4. Its detailed router took the changed
nets up to M6 on the 1.0 GHz grade (tie-high of ``REVISION`` and the clear's
new net), and routed anew every net with wire above its top layer when that
was lowered, so the scratch session replaced it.

Edits
-----

=========== ==================================================== ========================================================
grade       error tag clear                                      ``REVISION`` bit 0
=========== ==================================================== ========================================================
1.0 GHz     ``spare_r11c2_mux2_0`` (AO22x1, its B pair on the    ``eco1_124/A`` from bit 0's TIELOx1 (``eco1_net_146``)
            tie): A1 ``write_hold`` (``eco1_net_130``), A2       to bit 1's TIEHIx1 (``eco1_net_160``)
            ``data_hold[15]`` (``_1809_``), Y to ``eco1_109/B``,
            the AND of the write strobe
1.1 GHz     ``spare_r11c2_mux2_0``: A1 ``eco1_net_103``, A2      ``eco1_96/A`` from ``eco1_net_118`` to ``eco1_net_137``
            ``_1804_``, Y to ``eco1_83/A``
=========== ==================================================== ========================================================

The write strobe of ``u_regs`` (``eco1_net_131``, ``eco1_net_105``) is read
by the error tag's clear alone (its fan-out reaches the twelve ``ERROR_TAG``
flops and nothing else), so gating one input of its AND with bit 15 gives
exactly the clear of the patched RTL. The strobe's net, which runs on M5 and
M6 on the 1.1 GHz grade, keeps its wires. On the 1.1 GHz grade
``spare_r10c0_buf_3`` (BUFx2) takes ``desc_valid`` and drives the check
``eco1_10/A``, which left ``net19920``, the output of the first hold cell
``hold20212``.

=========== ================= ========= ==================== ===================================
grade       spare             cluster   distance (um)        joins
=========== ================= ========= ==================== ===================================
1.0 GHz     AO22x1            r11c2     9.0                  ``eco1_109``
1.1 GHz     AO22x1            r11c2     5.5                  ``eco1_83``
1.1 GHz     BUFx2             r10c0     26.0                 ``hold20212`` (port side of
                                                             ``desc_valid``)
=========== ================= ========= ==================== ===================================

Masks and nets
--------------

The layers were set before the run from where the pins and nets lie: pins on
M1 reached by V1, and every joined net of the 1.0 GHz grade within M2 to M4.
On the 1.1 GHz grade ``net19920`` runs on M5 to the check, and the router
draws a changed net anew, so that grade's limit is M5. ``make eco2-nets``
compares every net's wires and vias with the start:

=========== ========================= =============================== ===================================
grade       layers changed            nets changed                    other nets rerouted
=========== ========================= =============================== ===================================
1.0 GHz     V1, M2, V2, M3, V3, M4    6 (the ECO's)                   0 of 33,381
1.1 GHz     V1 to M5                  10 (the ECO's)                  0 of 37,639
=========== ========================= =============================== ===================================

Sign-off's ``frozen`` check counts each V1 via on M1 as well, for its pad on
the cell's pin; no M1 wire or patch changed (``make eco2-nets`` fails one).
The first ``frozen`` run of the 1.0 GHz top failed on six such vias while M1
was on the list; both configurations now keep V4 (V5) and up frozen. Not
checked: that each new V1 pad lies inside its pin's M1 shape, which would
keep the M1 mask as released.

Candidate taps (1.1 GHz grade)
------------------------------

Each candidate was a whole ECO run in a folder of its own
(``make eco2-candidates``), timed on extracted wires. These runs used the
first, in-place routing; the chosen tap was then made with the scratch
session (last row). Setup at SS and hold at FF in ps:

=================================== ======== =============== ======== ======== ==================
tap                                 count[1] write_index[0]  count[0] count[2] ``bad_event`` worst
                                                                                setup SS / hold FF
=================================== ======== =============== ======== ======== ==================
none (release 1.2's wiring)         +3.5     +3.8            +8.4     +9.6     +38.3 / +20.7
spare buffer at ``hold20212``'s     -1.0     -0.6            +4.0     +5.2     +35.5 / +20.7
output (16.9 um away)
spare buffer on ``desc_valid``      +10.6    +11.0           +15.6    +16.8    +38.3 / +20.7
two spare buffers on ``desc_valid`` +10.6    +11.0           +15.6    +16.8    +25.1 / +20.7
chosen, scratch routing             +11.6    +12.0           +16.6    +17.8    +38.3 / +20.7
=================================== ======== =============== ======== ======== ==================

The tap at the hold cell's output made it worse: the nearest spare buffer is
16.9 um away, and its wire loads ``net19920`` more than the check did. The
port-side tap takes the check's load off ``hold20212`` and ``hold19886``.
The nearest spare buffer to the port (26.0 um) is also the nearest to
``hold20212``, so both port-side candidates used it. The check's own path
from ``desc_valid`` goes from +78.4 to +73.0 ps of setup at SS and from
+23.4 to +25.5 ps of hold at FF (``make eco2-paths``). Hold at FF of the
whole top stays +10.2 ps, as in release 1.2.

Flat timing (``make eco2-check-flat-timing``) reads the four ends worse,
since it counts the input budget from a partition register about 2.6 ps later than the register of release 1.2's sign-off report
and its port driver sees the tap's wire: ``desc_valid`` takes 7.3 ps at the
port against 1.2 ps in release 1.2. Worst func setup at SS went from +0.4 to
+8.5 ps (``write_index[0]``), under the +10 ps target. Metal alone cannot
bring the tap closer than the nearest cluster, 26 um from the port, so this
stays open with its figure.

Timing of the named ends
------------------------

``make eco2-paths`` times the ends and paths on the start and on the ECO's
top with the same session (ps, setup at SS, hold at FF):

=========================================== ============= ============= ============= =============
end                                         1.0 GHz start 1.0 GHz final 1.1 GHz start 1.1 GHz final
=========================================== ============= ============= ============= =============
``u_desc_queue/count[1]`` setup             +82.4         +82.4         +3.5          +11.6
``u_desc_queue/write_index[0]`` setup       +108.2        +108.3        +3.8          +12.0
``u_desc_queue/count[0]`` setup             +95.3         +95.3         +8.4          +16.6
``u_desc_queue/count[2]`` setup             +86.5         +86.5         +9.6          +17.8
the four, least hold at FF                  +37.0         +37.0         +32.0         +28.0
descriptor check from ``desc_valid``        +171.8 /      +171.8 /      +78.4 /       +73.0 /
setup / hold                                +16.7         +16.7         +23.4         +25.5
``ERROR_TAG`` flops, least setup            +122.4        +122.4        +244.1        +243.9
whole top setup SS / hold FF                +31.5 / +10.2 +31.4 / +10.2 +3.5 / +10.2  +11.6 / +10.2
=========================================== ============= ============= ============= =============

The clear's data bit ``u_ring_node/data_hold[15]`` is held in ``ring_clk``
and read in ``clk`` only in the access that the synchronized request starts
(the released ``qualified`` crossing). Its new path runs through the ring
node's inverter of the flop's QN output, the spare AO22 and the strobe's AND,
with no inversion from the bit to the clear, so bit 15 at 1 clears. Against
the 1,000 ps clock-to-clock bound of the constraints it has 460.6 ps (1.0
GHz) and 556.5 ps (1.1 GHz) of slack at SS, 735.7 and 775.6 ps at FF. Sign-off's crossing check passed
on both tops with it.

Verification
------------

The testbench patch changes the model as well as the cases (verification
notes, Release 1.3). On the patched sources sign-off's design, bench,
coverage and mutants pass: twelve runs, lines 99.5% and branches 98.2%,
mutants 26 of 30 and 20 of 20 in control logic. The new bench fails on
release 1.2's RTL (``REVISION reads 0102, expected 0103`` in every run, and
the clears with bit 15 at 0) and on a copy whose clear reads bit 7 (the
writes of 7FFF, 0080 and 8000 and 15 of 18 races). The first committed
patch (ea9bad6) failed two of the six races with 0x8000 at 0.909 ns, since
the phase between the clocks drifts at that period; fe864b6 starts the write
from a ``ring_clk`` edge of the same phase, and the 1.0 GHz top's function
checks ran again on it in the release run.

The parking check (``make eco2-park-check``) passes on both grades and
fails on mutant 15 (``make eco2-park-mutant``: ``group 1 not parked after
reset: 100 clock edges in 100 idle cycles``). It watches the partitions'
clock pins and so runs only from the simulator's file list; sign-off's
mutation check still leaves its mutant 15 alive.

Equivalence: sign-off's ``equiv`` proves both ECO 2 netlists against the
patched RTL's synthesis and ``rtl`` against the patched RTL; gate-level
simulation (sign-off's ``gatesim``) runs the bench on both ECO 2 netlists.

Sign-off
--------

The 1.0 GHz top's sign-off with ``--release`` in the release run passed
every check but the record (no row yet for the new configuration):
``frozen`` 17 of 17 with 0 cells added, removed, resized or moved and 6 nets
rerouted, setup at SS +31.1 ps, hold at FF +10.2 ps, shift +40.0 ps, IR drop
1.62% at 273.9 mW, DRC and LVS clean, crossings 10 of 10 with the clear's
new path. Excerpt: ``runs/duranta_tle_eco2_signoff.txt``.

The 1.1 GHz top's record run (``--record``, the whole sign-off in the working
tree at 39323c2) passed: ``SIGNOFF PASS duranta_tle_1100_eco2: 30 passed;
not applicable: antenna, rebuilt, faults, record``. ``frozen`` 15 of 15 with
0 cells added, removed, resized or moved and 10 nets rerouted, setup at SS
+11.2 ps (release 1.2's sign-off: +3.1 ps), hold at FF +10.2 ps (release
1.2: +10.2 ps), shift +117.3 ps, IR drop 1.52% at 300.9 mW, DRC and LVS
clean, bench 16 of 16 at 909 ps, mutants 26 of 30 and 20 of 20. Excerpt:
``runs/duranta_tle_1100_eco2_signoff.txt``. So the four ``u_desc_queue``
ends clear +10 ps in sign-off and in the flow, and miss it in flat timing
(+8.5 ps), which stays listed.
