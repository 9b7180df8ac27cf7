ECO 1 (release 1.2)
===================

Release 1.2 adds ``ERROR_TAG`` and ``REVISION`` at the top and spare cells at
both levels, as an ECO on the released layouts of both grades. The released
RTL, testbench, constraints and flow stay as they are; the RTL and testbench
changes are ``eco/rtl.patch`` and ``eco/tb.patch``, which make applies to a
copy in ``build/eco1/src``. Each grade's ECO starts from its release's final
database, which make rebuilds from committed files and compares byte for byte
with ``runs/release_1.0.sha256`` or ``runs/release_1.1.sha256`` before any
ECO step reads it. The figures below come from the working tree at commit
501b2d6 (``make eco1-tle_lane_group``, ``make eco1-duranta_tle`` and the same
with ``GRADE=1100``); the flow's figures are its own, on wires extracted from
the final DEF in OpenROAD with the vias' resistance, as sign-off extracts.

Starts
------

Release 1.1's checksums were written from the 1.1 GHz grade's build of the
working tree. A fresh clone of 17f8d04, built from an empty folder, gave the
same four files byte for byte, and so did a later rebuild of the working
tree; the netlists of the grade's hand-off views are copies of the same
files (same checksums). Release 1.0's rebuild matched its list as well.

While the own checks were first pointed at the ECO layouts, the floorplan
check's make target brought the released 1.0 GHz partition up to date with
the ECO's constraints (``constraints/eco1``), since that target depends on
the released placement. The starts' compare caught it (``tle_lane_group/final.v:
FAILED``) and stopped every ECO step. The released partition was rebuilt
from its synthesis and again matched release 1.0's checksums; the ECO's
floorplan check now runs the check script straight on the ECO databases.

Partition
---------

The partition's ECO adds 16 clusters on a 4 by 4 grid in free sites, with
every start cell held in place (``flow/tle_lane_group.eco1.tcl``,
``flow/spare_cells.tcl``). Fill is taken out only under the new cells.

============================== ===================== =====================
figure                         1.0 GHz grade         1.1 GHz grade
============================== ===================== =====================
spare cells                    352 (38.49 um2)       352 (38.49 um2)
share of placed cells          1.37% of 23,402       1.39% of 23,027
worst distance to a cluster    22.3 um               22.2 um
fill removed / placed again    1,423 / 135           1,423 / 132
nets routed                    32 new, 18 moved      32 new, 16 moved
router violations by pass      33, 6, 0              40, 5, 0
flow func SS setup / FF hold   +8.5 / +6.1 ps        +14.2 / +9.0 ps
============================== ===================== =====================

The 1.0 GHz grade's partition is timed with the ECO's constraints, whose
budgets came from release 1.0's top (``constraints/eco1``); with release
1.0's constraints the same layout reads +117.3 ps and +9.8 ps. Nothing
missed, so no repair ran. Its abstract equals release 1.0's byte for byte.

Top
---

``flow/eco1_plan.py`` compares the patched top's synthesis with the start's
netlist by register name. A register is changed when it is new, or when its
input cone starts from other registers, ports or constants than the start's.
The plan copies those cones from the synthesis and names every new cell
``eco1_*``, except named instances of the RTL (the ``REVISION`` tie cells
keep their names). ``flow/duranta_tle.eco1.tcl`` then applies the plan,
sweeps the old cones that nothing reads, places new cells by their
connections between fixed start cells, gives each new flop the clock leaf and
scan enable of the nearest start flop on ``clk``, inserts it into the
shortest of chains 0 to 7 ahead of that chain's nearest flop, adds the spare
clusters, routes what changed and repairs on extracted wires.

=================================== ===================== =====================
figure                              1.0 GHz grade         1.1 GHz grade
=================================== ===================== =====================
new registers / changed registers   31 / 20               31 / 18
cone cells copied                   390                   369
old cone cells swept                95                    84
spare clusters / cells              94 / 2,068            97 / 2,134
hold cells removed (neither         190 (11.7 um2)        1 (0.1 um2)
corner needs them)
hold cells trimmed                  93 (6.8 um2)          735 (56.9 um2)
cells added / removed               2,503 / 378           2,640 / 820
cells resized / moved               0 / 0                 0 / 0
nets the ECO changed                1,047                 1,428
other nets the router rerouted      308 of 33,136 (0.93%) 397 of 37,759 (1.05%)
target for other nets               1%                    1% (missed)
top chains 0 to 7                   641 or 642 flops      641 or 642 flops
=================================== ===================== =====================

Of the 20 changed registers of the 1.0 GHz grade, 16 are the ring node's
read data register, whose cone now holds the two new addresses. Four
(``u_landing/group_count`` bits and a ring node byte counter) differ only
because the patched synthesis built their cones from other registers; the
copied cones are equivalent, which sign-off's equivalence check proves.

Repair first cost what it bought. With the new flops' setup held 50 ps
tighter than the rest, setup repair took out the hold cell of the
descriptor check and FF hold missed by 5.6 ps on ``desc_data[7]`` to
``u_desc_queue/bad_event``. The ECO now holds them 25 ps tighter, runs a
second setup round in which hold cells are kept, and leaves the hold chains
into the partitions' pins alone: removing those had put twelve chain inputs
of ``u_group3`` up to 21.7 ps before their budget on the 1.0 GHz grade.

The nets rerouted beyond the ECO's own are counted by
``flow/eco1_nets.py`` from the start's and the final DEF, against a target of
1% of the start's nets that was set before the first run. The 1.1 GHz grade
misses it by 0.05%: its hold trim changes 735 chains, and the router moved
397 neighbours of the changed nets.

Timing
~~~~~~

Flow readings, ps (release: the release's final stage; ECO: the ECO's last
extraction):

=============================== ============ ============ ============ ============
reading                         1.0 release  1.0 ECO      1.1 release  1.1 ECO
=============================== ============ ============ ============ ============
top setup SS (func)             +26.6        +21.7        +17.9        +13.0
top hold SS                     +18.6        +23.4        +25.4        +21.2
top hold FF                     +10.4        +10.2        +9.6         +10.1
flat setup SS (func)            +21.2        +37.4        +14.7        +0.4
flat hold SS / FF               +5.1 / +9.8  +13.4 / +9.8 +25.4 / +9.0 +21.2 / +9.0
flat shift setup SS             +66.1        +51.6        +118.2       +114.9
=============================== ============ ============ ============ ============

The 1.0 GHz release figures were read with the layout tool's extraction;
the ECO's with OpenROAD's and the vias' resistance, as sign-off extracts.

Hold cells
~~~~~~~~~~

Hold cells of the top by class and by the corner that needs them
(``make hold-cells-duranta_tle`` on each final layout, the ECO's with its
constraints and partition views; a cell is needed by a corner where its
path, less the chain's own delay, misses the 10 ps margin there). All four
columns come from the same script, run on the four final layouts while this
record was written.

=============================== ============== ============== ============== ==============
class                           1.0 release    1.0 ECO        1.1 release    1.1 ECO
=============================== ============== ============== ============== ==============
all, cells (um2)                1,241 (97.6)   972 (80.4)     4,115 (362.8)  3,380 (305.8)
needed at both corners          812 (69.7)     753 (65.6)     3,373 (298.3)  2,827 (256.8)
needed at FF only               189 (11.7)     193 (12.4)     625 (55.0)     505 (44.8)
needed at SS only               0              0              2              2 (0.2)
needed by neither corner        240 (16.3)     26 (2.4)       115 (9.3)      46 (4.0)
port to register                855            758            3,405          2,832
register to scan input          168            152            662            517
partition to port               138            0              0              0
scan port to partition          29             29             2              2
scan port to register           22             14             2              2
setup at SS, the flow's last    +26.6          +21.7          +17.9          +13.0
=============================== ============== ============== ============== ==============

Each ECO added hold cells for its new paths (the chain insertions and the
new input flops) and kept the chains into the partitions' pins. In the
1.0 GHz grade the 138 cells on partition-to-port paths (median hold slack
+24.6 ps at FF without them) were among the chains that neither corner
needs, which the ECO removed (190 cells); none is left on that class.

The 1.1 GHz grade's port-to-register chains are long for three reasons, found
by reading the 20 largest at FF (``m_axi_rdata[i]`` to
``u_fetch/land_data[i]``, 8 or 9 cells each) beside the same ends of the
1.0 GHz grade. Both timers launch an input at the reference register's
early clock arrival and capture at the register's late one, with no credit
for the clock path that they share, 47.5 ps apart at FF for
``land_data[443]``, so each end needs about 69 ps of delay. The grade pads
with SLVT buffers alone, about 11.8 ps a cell at FF against 32 ps for the
1.0 GHz grade's HB cells. And 3,404 of the cells came from repairs on
estimated wires (2,646 at the clock tree, 758 at global route), where global
route read the clock gap at 64 ps instead of 47.5 ps. The growth of 711
cells since run 22 came with a new synthesis of the top (its SDC gained the
chain-input exception), not with the extraction: run 26 rebuilt from its
placement with and without the extraction settings gave the same layout.
A fixed placement leaves two remedies: removing whole chains that neither
corner needs, and trimming chains cell by cell to what both corners need
with the margin (``flow/eco1_hold.tcl``). Moving a register to an earlier
leaf gains at most 4 ps, since the gated ``u_fetch`` tree's leaves span 7 ps
at FF, and was not done. What remains is accepted with this cause, since
release 1.2 is the last change of the base layers.

Checks of the flow's own readings
---------------------------------

The flow reads the top's outputs worse than sign-off, all of them and not
only ``scan_out[24]``, ``[31]``, ``[44]`` and ``[45]`` (49 to 72 ps at SS,
half that at FF). Wires, drivers, loads, the partition model and the
constraints agree; the data arrival agrees within 0.25 ps. The difference is
how each timer places an output budget's reference register: the flow takes
its early arrival for setup and late for hold and credits the shared clock
path, while sign-off's timer takes the data's edge and credits nothing. For
``scan_out[45]`` setup at SS that is 82.2 ps less 15.7 ps of credit, the
whole 66.5 ps. The flow is the conservative reader of outputs, and inputs
are read alike.

Own checks
----------

``make eco1-checks`` (and ``make GRADE=1100 eco1-checks``) on the final ECO
layouts of commit 501b2d6:

============================== ============================== ==============================
check                          1.0 GHz grade                  1.1 GHz grade
============================== ============================== ==============================
flat timing                    pass: func SS +37.4 / +13.4,   pass: func SS +0.4 / +21.2,
                               FF hold +9.8, shift SS +51.6   FF hold +9.0, shift SS +114.9
levels                         pass: 52.4% / 55.5%, SLVT      pass: 52.1% / 55.8%, SLVT
                               0.1% / 7.5%, channels 10.8 um  3.5% / 18.4%, channels 10.8 um
scan shift                     pass: 13 and 61 chains, 32 and pass: 13 and 61 chains, 32 and
                               188 spare flops left out       194 spare flops left out
power (estimates, TT)          pass: 178.84 mW, idle 4.31 mW  pass: 196.91 mW, idle 4.73 mW
                               (2.4%), partial 50.39 mW       (2.4%), partial 55.20 mW
                               (28.2%)                        (28.0%)
reset check                    pass, and fails on both bad    pass, and fails on both bad
                               inputs                         inputs
floorplan and chain checks     pass at both levels; top       pass at both levels
                               chains 641 or 642
spare cells                    pass: 352 (1.37%), 22.3 um;    pass: 352 (1.39%), 22.2 um;
                               2,068 (6.22%), 20.1 um         2,134 (5.62%), 20.0 um
clock arrival, SS / FF         pass: 499.9 / 284.8 ps         pass: 505.2 / 286.7 ps
LEF compare with release 1.0   pass: 604 and 1,928 pins       pass: 604 and 1,928 pins
views and views-check          pass, 7,460 port checks within pass, within 1.42 ps
                               0.86 ps
partition budgets              pass with 715 ps on chains 8   pass at every pin of every
                               to 11 (FAIL at 710 ps: 710.8)  copy
scan setup proof               pass at both levels, finds a   pass at both levels, finds a
                               difference with scan_en free   difference with scan_en free
nets rerouted beyond the ECO's pass: 0.93%                    FAIL: 1.05% against 1%
============================== ============================== ==============================

The one budget miss of the 1.0 GHz grade came from the extraction, not from
the layout: with the vias' resistance the copies' mean register arrival
reads 10 to 19 ps later than with the extraction that the ECO's budgets were
derived from (``u_group2`` 488.4 to 498.8 ps at SS), so the chain output
that the top needed 696.2 ps for now needs 710.8 ps. ``constraints/eco1``
and the partition's ECO configuration now give chains 8 to 11 715 ps. The
partition's ECO stage and the top's ran again on the new constraints and
wrote the same netlists, DEFs, databases and timing views byte for byte;
only the views' SDC copies changed. ``make eco1-check-partition-budgets``
then passed at every pin of every copy at both corners; the least margin
is 0.4 ps, on chains 1 to 7 (``u_group2/scan_out[6]``, 722.6 ps against
723 ps). Sign-off's timing group on the partition with the new budget:
see the release run.

The project's new scripts were each seen to fail on a bad input: the plan on
a patched netlist without one of the start's registers ("the patch removes
registers"), the count of rerouted nets on a list of changes without
touched nets, and the frozen list on a list with a moved start cell.

Sign-off
--------

The first whole sign-off of the 1.0 GHz grade's ECO top (on the layout of
501b2d6) failed two checks:

::

    FAIL  parasitics   0 of 3 items passed
            fail SS: 96 of 33368 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_24_clk, clknet_leaf_25_clk, clknet_leaf_26_clk, clknet_leaf_27_clk, clknet_leaf_82_clk and 91 more
    FAIL  slack        40 of 42 items passed
            fail hold/func/FF: -0.003533 ns (at least 0), u_scheduler/beat_tag[7]$_DFF_P_/QN to u_spine/link[2].first_data[82]$_DFF_P_/SI

The 96 nets were those of the new flops and tie cells: the clock leaves that
took a new flop, the scan enables, the chain links and their outputs. Their
routing and their extraction were whole (every pin of
``clknet_leaf_24_clk`` reached in the SPEF), but the plan had created the new
instances with the names of the flat netlist, ``u_desc_queue/bad_tag[1]$_DFF_P_``,
where the database keeps ``u_desc_queue/bad_tag\[1\]$_DFF_P_`` for every
register of the start. The timer could not match those pins in the SPEF and
timed their nets without wires, which also made the one chain link short in
hold. The plan now writes names in the database's form; the layouts are the
same cell for cell and wire for wire, and the flow reads the same slack.
The run was stopped there; 17 other checks had passed (lock, design, bench,
coverage, mutants, gatesim, structure, equiv and rtl against the patched
synthesis and RTL, crossings, frozen with 378 listed changes, grid, lvs,
placement, macros, electrical and corners), and the rest had not finished.

The second whole sign-off of the 1.0 GHz top, on the layout of f8b18e8
with the names corrected, passed (``runs/duranta_tle_eco1_signoff.txt``,
with ``--record``)::

    SIGNOFF PASS duranta_tle_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +31.1 ps at SS (release 1.0: +31.6 ps), hold +10.2 ps at FF (+8.9
ps), IR 1.62% at 273.9 mW, frozen with 378 listed changes, equiv and rtl
against the patched synthesis and RTL, levels on the partition ECO's run,
DRC on the run's draw (the two other draws of the top were not made).

The 1.1 GHz grade's top, on the layout with the names corrected, passed
sign-off's timing group (``--only timing``, excerpt
``runs/duranta_tle_1100_eco1_timing.txt``): parasitics on every net, 42 of
42 slack items, setup +3.1 ps at SS and hold +10.2 ps at FF. The worst setup
end is a path of the start, ``desc_valid`` through two hold cells to
``u_desc_queue/count[1]``: the new descriptor check reads ``desc_valid`` at
the output of the first of those hold cells, and its load slows the path.
Sign-off times the inputs from a reference register 41 ps after the top's
mean arrival (``u_fetch/land_data[398]`` at 546 ps), which the ECO's repair
did not see, since its own timing counts the inputs from the mean. The
release run of 17f8d04 read this grade's top at +17.6 ps. The flow reads
sign-off's worst 20 setup and hold ends at both corners within 4.0 ps of
sign-off (``make timing-correlation`` with that run's folder), where run 26
reached 3.2 ps. The 1.0 GHz grade's ECO top reads within 4.2 ps of its
whole sign-off on the same ends (``runs/eco1_correlation.txt``), where
release 1.0's flow was up to 15.9 ps apart: both grades now extract as
sign-off does.

The whole sign-off of the 1.1 GHz grade's ECO top, with ``--record`` in
the working tree on the same layout (``runs/duranta_tle_1100_eco1_signoff.txt``),
passed::

    SIGNOFF PASS duranta_tle_1100_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +3.1 ps at SS (release 1.1: +17.6 ps), hold +10.2 ps at FF (+9.6
ps), IR 1.52% on VDD and 1.46% on VSS at 300.9 mW, frozen with 820 listed
changes (sign-off counts 2,640 cells added, 820 removed, none resized or
moved, and 2,838 nets rerouted, the ECO's own among them), DRC clean on
340 of 1,696 windows.

Release run
-----------

The release run of commit 5026355 (record Release 1.2 run,
``runs/release_1.2.rst``) rebuilt both grades' starts and ECO layouts in a
fresh clone, equal to the layouts of this record byte for byte (GDS but for
time stamps), and signed off all four ECO configurations with
``--release``; every own check passed there.

Not run or open
---------------

The open items of release 1.2 are listed in the README: the 1.1 GHz
grade's rerouted nets (1.05% against 1%), its thin setup at SS (+3.1 ps in
sign-off, +0.4 ps flat), the 1.0 GHz partition budgets' least margin of
0.4 ps, the hold cells that remain with their cause, and the mutants with
no test.
