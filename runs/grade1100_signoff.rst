1.1 GHz grade: sign-off
=======================

Both levels of the 1.1 GHz grade were signed off on the layout of run 22
(record 1.1 GHz grade: closing timing), built at commit 296b4d5, with
``make signoff-tle_lane_group GRADE=1100 SIGNOFF_ARGS=--record`` and then
``make signoff-duranta_tle GRADE=1100 SIGNOFF_ARGS=--record`` in the working
tree, one after the other. The summary lines are in
runs/tle_lane_group_1100_signoff.txt and runs/duranta_tle_1100_signoff.txt,
the figures in runs/signoff.csv::

    SIGNOFF PASS tle_lane_group_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS duranta_tle_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's run took 16.5 minutes and the top's 50 minutes.

=============================== ================================ ===================================
figure                          tle_lane_group_1100              duranta_tle_1100
=============================== ================================ ===================================
setup, func SS                  +5.5 ps (``scan_in[10]`` to a    +26.1 ps (``m_axi_arready`` to
                                chain head)                      ``u_fetch/burst_group``)
hold, func FF                   +8.4 ps                          +0.83 ps (``scan_in[59]`` to
                                                                 ``u_group3/scan_in[11]``)
hold, func SS                   +4.8 ps (``scan_in[11]``)        +20.6 ps
setup, shift SS                 +477.7 ps                        +64.2 ps
static IR, VDD / VSS            0.328% / 0.321% (limit 0.6%)     1.525% / 1.465% (limit 1.8%)
power in sign-off's IR          62.9 mW                          302.1 mW
clock latency, skew             --                               501 ps mean, 16.7 ps skew
placed cells                    23,347                           34,833
bench, replay latency           --                               100% edge busy, 8 cycles, 16 runs
coverage, mutants               --                               lines 99.5%, branches 98.1%;
                                                                 26 of 30 and 20 of 20 caught
=============================== ================================ ===================================

The bench, gate-level and power runs took ``+period_ns=0.909`` from the
grade's design descriptions (clk at 0.909 ns). The partition's sign-off
counts the grade's SRAM figure (2.75 mW), and the top's counts 6.6 mW for
each landing SRAM and each partition at its own run's 62.9 mW.

What is thin: the top's hold at FF is 0.83 ps on a chain input of group 3,
where the flow's own extraction read +8.9 ps; the partition's setup and hold
at SS are 5.5 and 4.8 ps on its chain inputs, whose window is set by the
budgets (record 1.1 GHz grade: closing timing). Not run here: sign-off with
``--release`` from a clean checkout for the grade, and the deck's further
draws (``--seed``); each level's DRC passed in its one draw of this run.
