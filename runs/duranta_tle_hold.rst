Top: hold cells and flat setup
==============================

The signed-off top of 701a6d9 carried 4,534 hold cells (hold repair names
them ``hold<N>``), 13% of its 34,354 placed instances. ``make
hold-cells-duranta_tle`` (``flow/hold_cells.tcl``, ``flow/hold_cells.py``)
follows each chain of them to the start and end of its worst FF hold path in
the functional mode, on the extracted wires and with the partition's FF
view, and takes the chain's own delay off that path's slack. That gives the
slack the path would have without them:

=================================== ====== ===== ======== =====================
path                                chains cells area um2 median slack without
=================================== ====== ===== ======== =====================
partition to edge output             1,161 2,178    139.3 +40.8 ps
input port to top register             561 1,459    107.4 -26.7 ps
top register to scan input             613   763     44.6 +11.4 ps
top register to top register            55    75      4.7 +25.2 ps
scan input to partition scan input      13    42      3.1 +13.9 ps
others                                  11    17      1.1 --
=================================== ====== ===== ======== =====================

So 3,000 of them sat on paths that meet hold at FF by 10 ps or more without
them. They date from the global-route stage (1,514 on the edge outputs) and
from the ECO step (664 there). The router's log names the cause: hold repair
pads ends that already meet the margin "for coupling and variation" (927
endpoints in the ECO step), on top of the 10 ps margin that the flow asks
for. Sign-off's corners time neither, so the flow now turns that padding off
(the option is in the tool hooks, ``tools/pnr_top_hooks.tcl``) and keeps its
own margin of 10 ps at the clock tree, at global route and on the extracted
wires of the ECO step.

The inputs are a real need. Their budgets count from a register at the mean
clock arrival, and the derates part that register's early arrival from the
capturing register's late one by about 30 ps at FF over some 300 ps of
insertion, while ``m_axi_rdata`` reaches ``u_fetch/land_data`` through one
input buffer. Clocking those registers earlier would move the need to the
landing SRAMs' data pins, which meet hold by only 15 ps, so that was not
done. The clock arrival of the partitions against the top's registers is no
cause at FF: the partitions' registers arrive 264 to 289 ps after ``clk``
against 282.5 ps for the top's (means of every ninth register in flat
timing at FF; 470 to 489 ps against 498 ps at SS).

Flat setup
----------

Flat timing (``make flat-timing``) read +6.7 ps at SS on the signed-off
layout, on ``u_regs/axi_qos[2]`` to ``scan_out[5]``, where the top's own
timing reads +63 ps. The 20 worst flat paths were all functional-mode paths
of scan ports but one: nine from partition chain tails to ``scan_out`` ports
of groups 1 and 2 (+32 to +47 ps), eight from the south ``scan_in`` ports of
group 3 into it (+36 to +45 ps), two of the top's own chains, and
``desc_data[93]`` into ``u_desc_queue`` (+40 ps). Flat timing counts every
port budget from a register at the mean clock arrival of both levels, which
lies among the partitions' registers, while the top's own timing counts from
one among its own. At SS the flat reference (``u_group3`` at 445.7 ps, early)
was 69 ps before the top's, so a path launched by a top register into a port
read that much tighter, and an input captured by a top register that much
worse for hold. The chain 5 path also crosses 257 um, because the nearest
flop of that chain lies that far from its port in the north-west corner.

The flow now keeps that difference in hand on the ports of the top's own
chains only (``flat_reference_offset`` in ``flow/duranta_tle.backend.tcl``):
``scan_out[0]`` to ``scan_out[7]`` get a functional output budget 65 ps
tighter, and ``scan_in[0]`` to ``scan_in[7]`` a minimum input delay of
-65 ps. Both are flow-only; sign-off and flat timing read the mode's own
constraints. The first try (run B) had the output half alone, and flat hold
at SS fell to -0.02 ps on ``scan_in[7]`` to the head of chain 7, whose path
setup repair had sped up; the input half closed it.

Runs
----

Each run is the top from the clock tree on, against the partition's views of
634dd1a, with the flow's timing and ``make flat-timing``. The before column is
the signed-off layout of 701a6d9.

========================================= ========= ======== ======== ========
figure                                    701a6d9   run A    run B    run C
========================================= ========= ======== ======== ========
hold cells                                4,534     1,224    1,112    1,241
hold cell area (um2)                      300.2     96.0     88.6     97.6
placed instances (flow's count)           46,675    42,478   42,297   42,501
top's own setup, func SS (ps)             +17.5 (a) +19.6    +23.1    +26.6
top's own hold, func FF (ps)              +13.7 (a) +10.2    +10.3    +10.4
flat setup, func SS (ps)                  +6.7      +1.4     +24.0    +21.2
flat hold, func SS (ps)                   +30.1     +15.6    -0.02    +5.1
flat hold, func FF (ps)                   +9.8      +9.8     +9.8     +9.8
flat setup, shift SS (ps)                 +66.1     +87.8    +46.1    +66.1
hold cell power, full load (mW)           1.24      --       --       0.087
share of the top's cell power             6.2%      --       --       0.5%
sign-off setup, func SS (ps)              +17.5     --       --       +31.6
sign-off hold, func FF (ps)               +13.7     --       --       +8.9
sign-off static IR, VSS                   1.62%     --       --       1.62%
========================================= ========= ======== ======== ========

(a) sign-off's reading; the other runs' top figures are the flow's final
report.

Sign-off ran on run C with ``--only logic,layout,decks,timing,levels,goals``
(``build/so-C``, 42 minutes), and ``power`` and ``ir`` again apart on the
committed bench, since the bench was being edited in the working tree and did
not build: every check that ran passed but ``goals``, which found no bench
figures in a run without the function group. The hold cells' power is the
power check's (``make power``, typical corner, full-load workload, on the
final netlists with SPEF), for 701a6d9 on its saved activity and for run C
in the clean run of a6ab52d, whose layout is run C's byte for byte. The
whole sign-off of this layout is in the release record. On run C the worst setup moved to
``m_axi_arready`` into ``u_fetch/burst_entry`` and the worst FF hold to a
scan shift into ``u_gate1/ring_idle``, which the ECO step held to its 10 ps
margin on its own extraction and sign-off read 1.1 ps lower.

Run A turned off the padding of ends that meet the margin, run B added the
tighter scan output budget, run C the scan input minimum.
