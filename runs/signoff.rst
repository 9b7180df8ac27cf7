Sign-off of the lane group
==========================

The routed partition went through sign-off three times: the timing checks
alone on the layout whose chains were ordered by leaf, then two whole runs.
Every layout and timing check that could run passes on the last layout.

The first timing run failed two items. ``electrical`` found 24 ports that met
logic with no buffer between, among them ``fill_set``, ``replay_*``,
``ring_in_*``, ``test_mode`` and ``scan_en``. The clock stage now puts a BUFx4
on every port before the tree (597 buffers). The first whole run still found
seven scan outputs bare, because the chain reorder had moved each
``scan_out`` port onto its new last flop. The reorder now drives the port's
buffer instead, and takes the first flop's scan input from the buffer behind
``scan_in``.

``exceptions`` found that the partition's bound from ``ring_rst_n`` to
``ring_out_valid`` matches no path. The ring node drives that output straight
from its ``out_valid`` register, so the bound was taken out of the partition's
constraints. The whole run then found ``fill_layout[3]`` unread, which is right
at ``LAYOUTS`` = 8, and the configuration now lists it with its reason.

=============== =================== =================== ===================
check           timing run          first whole run     last whole run
=============== =================== =================== ===================
slack           pass, +184 / +9.9   pass, +159 / +12.3  pass, +175 / +12.4
clocks          pass                pass                pass
electrical      24 bare ports       7 bare ports        pass
exceptions      1 matches no path   pass                pass
structure       not run             ``fill_layout[3]``  pass
crossings       not run             no entries          ``reset/rst_n``
routing, drc    not run             pass                pass
lvs, placement  not run             pass                pass
=============== =================== =================== ===================

Slack is setup at SS and hold at FF, in ps. The last run's lines::

    PASS  slack        42 of 42 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 398 s
    PASS  drc          3 of 3 items passed, 706 s
    FAIL  crossings    6 of 7 items passed, 177 s
    SIGNOFF FAIL tle_lane_group (not signed off): 20 passed; failed: bench,
    coverage, mutants, gatesim, crossings, power, ir, record

What stays open is not in the layout. ``crossings`` fails ``reset/rst_n``
because ``rst_n`` reaches 1,475 registers and clock-gate enables through the
reset synchronizer's test bypass. Synthesis builds ``test_mode ? rst_n :
stage2`` as one OA222 with the consensus term ``rst_n + stage2``, which
``test_mode`` at 0 does not cut. The bench fails on the RTL as well
(``m_axi_rready low outside reset`` in the last run), so ``bench``,
``coverage``, ``mutants`` and ``gatesim`` fail, and ``power`` and ``ir``
cannot run, since their workload is the bench's. ``record`` has no row yet.
The DRC deck ran on 36 of the die's 144 windows, so the other windows were not
checked.

Full-load window and the grid
-----------------------------

Sign-off first took the partition's power over the whole workload run, which
includes the idle start. Over the full-load window alone (``[power]``
``from_ns`` and ``to_ns`` at the workload's figures) the static drop on VDD
read 0.54% at bank 1 of set 1, over the partition's 0.5% share. The SRAM
straps on M5 now stand 2.7 um apart (5.4 before) and the M6 straps are
0.416 um wide (0.288 before). The chains also start and end at the flops
nearest their scan ports, for the top's functional timing of those ports.
The next whole run, with ``--record``, gave SIGNOFF PASS; its summary lines
are in ``tle_lane_group_signoff.txt``.

=========================== ================ ================
figure                      before           after
=========================== ================ ================
static drop, VDD            0.54%            0.47%
setup, func, SS (ps)        not kept         +150
hold, func, FF (ps)         not kept         +9.7
power over the window (mW)  not kept         57.1
verdict                     FAIL (ir)        PASS
=========================== ================ ================
