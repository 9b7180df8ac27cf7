1.1 GHz grade: chain crossings, correlation and hold cells
==========================================================

Runs 23 to 26 of the grade, from the signed-off layout of run 22 (commit
296b4d5), rebuilt byte for byte in this checkout before the first change.
Figures are ps, setup at SS and hold at FF unless a corner is named.

Chain crossings
---------------

On run 22, ``make partition-budgets`` found 191 pins of the four copies
outside the partition's budgets, by up to 20.4 ps. Most were the chain
inputs and outputs of the partitions, whose window at 909 ps could not hold
all four copies: group 0's chain inputs came 24.6 ps after its mean clock
arrival at FF, group 2's 766.5 ps after it at SS, and the partition alone
can take about 725 ps between its hold and its setup there. We read the
paths and found the cause in the mode, not in the clock or the routes. In
the functional mode ``scan_en`` is held at 0, so no chain head captures its
``SI``, and the setup checks at 909 ps on these paths time nothing that the
block does. The shift mode times their setup at 100 MHz.

So the functional mode of both levels now has a setup-only exception from
the chain inputs of the partitions' ``clk`` chains (the partition's
``scan_in[11:0]``, the top's ``scan_in`` 9 to 20, 22 to 33, 35 to 46 and 48
to 59), and keeps their hold check. ``make scan-setup-proof`` proves the
exception: with ``scan_en`` held at 0, each level's final netlist equals,
register by register at every register and output, a copy in which those
inputs drive nothing. The same proof with ``scan_en`` free finds a
difference, as it must. The timing views of both levels keep the setup arcs,
so that a parent's shift mode still times them. With the late edge gone, the
partition's chain-input minimum moved from +45 ps to -60 ps, and the
partition now pads its own chain heads. We took the other budgets again from
the top of run 25.

Two attempts on the chain outputs failed. A budget of 770 ps (run 23) left
``scan_out[0]`` 9.3 ps short in the partition, because its tail flop sits on
a clock leaf 35 ps after the mean. Taking as tail the flop with the earliest
clock within 12 um of the port (run 24) made it 15.9 ps short, because every
flop near those ports is on a late leaf, so that change was dropped. The
budget stays at 755 ps, and the top's flow times its ports for these chains
15 ps tighter. The top then needed at most 692.3 ps, against 761.1 ps on run
22.

=========================== =================== ================= ================= ==================
interface (budget)          run 22, worst       run 26, worst     budget now        margin on run 26
=========================== =================== ================= ================= ==================
chain inputs, late          766.5 (760)         no setup in the   none in the       --
                                                functional mode   functional mode
chain inputs, early         24.6 (45)           -41.4             -60               18.6
chain outputs, late         761.1 (755)         692.3             755               62.7
chain outputs, early        15.8 (0)            18.7              0                 18.7
fill and replay, late       568.1 (600)         536.6             620               83.4
fill and replay, early      14.6 (0)            21.3              0                 21.3
status, late                476.3 (500)         430.1             540               109.9
status, early               -13.1 (-15)         -3.7              -20               16.3
array edge, late            495.4 (540)         477.7             540               62.3
array edge, early           -11.7 (-10)         0.4               -25               25.4
pins outside the budgets    191                 0                 --                --
=========================== =================== ================= ================= ==================

On run 26 the check reads::

    budgets: 8 pins have no reading, because the functional mode holds them constant (scan_en, test_mode)
    budgets: 48 chain-input pins are not held to a late budget, because the functional mode's setup on them is false (make scan-setup-proof); their hold is held to the budget
    budgets: pass, every pin of every copy within the budgets of constraints/grade1100/tle_lane_group.func.sdc

Release 1.0's layout, timed the same way, has 1,123 pins outside its own
budgets. It is not rebuilt.

The flow's timing against sign-off's
------------------------------------

On run 22 the flow read hold at FF on ``scan_in[59]`` to
``u_group3/scan_in[11]`` at +8.9 ps, and sign-off read +0.8 ps. Timing the
same layout with sign-off's SPEF moved the flow's reading to +1.4 ps, so the
difference lay in the extraction. The clock at ``u_group3/clk`` came 10 ps
earlier on the flow's wires, over the three long trunk stages behind the
group's clock gate (46.1, 55.2 and 57.7 ps against 51.3, 57.8 and 58.4 ps).
Two causes were found:

- The layout tool's own extractor reads long wires a little faster than
  OpenROAD's, which sign-off runs. A finer resistor limit and a wider
  coupling search changed nothing.
- The platform's RC settings, sourced with the constraints, set every cut
  layer's via resistance in kOhm where the database takes ohm, so an
  extraction after them had almost no via resistance. This is why the
  partition's last extraction had 4.51 MOhm of resistance in total, against
  8.95 MOhm with the fix.

The grade now gives the cut layers their via resistance in ohm before every
extraction. The top's last extraction runs on its final DEF in OpenROAD
(``flow/extract_def.tcl``), as sign-off's does. ``make timing-correlation``
lists the worst 20 setup and hold ends of each reading at both corners.
The largest difference is taken over sign-off's worst 20:

============================================ ============= ============ ===================================
layout                                       flow's        largest      worst difference
                                             extraction    difference
============================================ ============= ============ ===================================
1.0 GHz grade, release 1.0 layout            as built      15.9         hold SS ``u_group3/scan_in[5]``
1.0 GHz grade, release 1.0 layout            from the DEF  2.5
1.1 GHz grade, run 22                        as built      8.1          hold FF ``u_group3/scan_in[11]``
1.1 GHz grade, run 22                        from the DEF  5.2          setup SS ``u_fetch/in_flight[2]``
1.1 GHz grade, run 26                        from the DEF  3.2          setup FF ``u_landing/ram_address[3][5]``
============================================ ============= ============ ===================================

The 1.0 GHz grade keeps its flow, since release 1.0's layout must not
change. Its rows are readings only: its layout and its flow's last timing
are the same before and after.

Run 26 was rebuilt from an empty build folder at commit 4f2dd8d (final
netlists and DEFs equal to a second clone's byte for byte) and compared with
the top's sign-off run that wrote its record (``make timing-correlation
GRADE=1100``; the whole listing is ``runs/grade1100_correlation_run26.txt``).
On sign-off's worst 20 ends the flow reads setup at SS within 0.4 ps and
hold at FF within 0.1 ps; the largest difference, 3.2 ps, is setup at FF.
Sign-off reads the top's hold at FF at +9.6 ps (flow +9.6 ps), so the hold
repair's margin at the top covers the difference that is left three times
over. Hold at SS: sign-off +25.4 ps, flow +25.4 ps.

One difference remains unexplained and is listed as open. The top's
ports of the partitions' chain outputs (``scan_out[24]``, ``[31]`` and
``[44]``) read about 69 ps worse in setup at SS in the flow than in
sign-off, with either extraction and with one corner loaded or two. These
ports are not among sign-off's worst 20, and the flow's reading is the more
pessimistic.

Hold cells
----------

``make hold-cells-duranta_tle`` now times each chain of hold cells at both
corners with ``scan_en`` free, as the repair does. It counts a cell as
needed by neither corner where its path, less the chain's own delay, keeps
the 10 ps margin at SS and at FF. The last ECO now removes such chains,
timing each again right before it goes, and then runs hold repair again.
On run 26 it removed 227 cells (19.0 um2).

=============================== ================== ==================
                                run 22             run 26
=============================== ================== ==================
hold cells                      3,480 (310.1 um2)  4,115 (362.8 um2)
needed at both corners          2,633              3,373
needed at FF only               558                625
needed at SS only               0                  2
needed by neither corner        289 (23.8 um2)     115 (9.3 um2)
port to register                2,694              3,405
register to scan input          368                662
scan port to partition          162                2
partition to port               159                0
setup at SS, the flow's last    +26.7              +17.9
=============================== ================== ==================

The partition classes emptied with the new budgets. Port to register and
register to scan input grew by 1,005 cells, together with the ECO's new
extraction and a clock tree that differs from run 22's. The cause of that
growth was not isolated.

Not run here
------------

The top's shift mode with the new views was timed only by sign-off and by
flat timing. The 115 cells still needed by neither corner on run 26 were
judged on the final extraction, after the ECO had judged on its own.
``checks/scan_cut.py`` recognizes single-bit connections of the scan inputs
only. It stops where a listed bit drives nothing, but a whole-bus or
part-select connection would not be cut. Neither form is in today's
netlists.
