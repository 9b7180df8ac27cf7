Top layout
==========

The top ``duranta_tle`` went from the floorplan to a merged GDS against the
partition's routed views (LEF, Liberty at SS, TT and FF, netlist, SPEF and
GDS), copied into ``build/duranta_tle/block`` so that the partition could go
on changing beside it. The RTL of the top changed several times during these
runs, and every run was synthesized afresh, so the rows below differ a little
in their netlists too. ``runs/duranta_tle.png`` shows the last layout.

Clock tree
----------

The first tree, built against a view of the placed partition, had an
insertion delay of 1.3 ns and 55 levels. That view gave the partition's
``clk`` pin the capacitance of its whole unbuilt tree (1.6 pF), so each trunk
ended on a slew of 2.3 ns and the builder stacked delay on the top's
registers to match. With the routed partition's views (2.4 fF at ``clk``) the
tree came out as planned, with the partition pins at about 290 ps and the
top's registers at 510 ps at SS.

Cause and fix by run
--------------------

Flat timing (``make flat-timing``) decided each step, because the top's own
timing takes the partition by its views. Figures in ps at SS:

==== ============================================== ========= ========= ==========================
run  change                                         func      func TNS  worst paths
                                                    setup
==== ============================================== ========= ========= ==========================
1    scan inputs kept out of setup repair           -696.6    -49,269   ``scan_in`` into group 3,
                                                                        unrepaired wires
2    only ``scan_en`` kept out                      -185.7    -87,619   ``rst_n`` into group 3's
                                                                        synchronous resets
3    setup margin 100 ps, partition reset pins      -88.6     -938      scan ports of groups 2, 3
     at 1.9 ns
4    run 3 with wide wires on the group trunks      -180.7    -2,489    ``scan_in`` of group 3
5    run 3 with wider late nets                     -112.5    -10,306   reset paths again; shift
                                                                        mode -116.8 at
                                                                        ``ring_out_valid``
6    ``test_mode`` free in the flow, reset pins     -130.0    -2,287    scan ports of groups 2, 3
     at 1.7 ns
7    run 6 on the partition's next views            -186.6    -3,107    scan ports of groups 2, 3
8    port buffers                                   -107.2    -1,707    scan ports of groups 2, 3
9    run 8 without the dead ``ring_rst_n`` bound    -150.7    -2,872    scan ports of groups 1 to 3
10   SRAM clocks through buffers of their own       -154.5    -3,085    scan ports of groups 1 to 3
11   run 10 on the partition's next views           -86.6     -847      scan ports of groups 2, 3
12   run 11 on the partition's signed-off views     -72.4     -1,904    scan ports of groups 1 to
                                                                        3, inputs into early
                                                                        registers
==== ============================================== ========= ========= ==========================

Run 1 cut every scan input from setup repair, on the grounds that
``scan_en`` is 0 in the functional mode. But the flops' ``SI`` setup does not
depend on ``SE``, so sign-off times ``scan_in`` as data, and the long wires
to group 3 were left to slew repair alone. Only ``scan_en`` stays cut now,
whose own paths no mode times.

Run 2 showed that the partition's views read its reset paths short:
``rst_n`` crosses the top, the partition's synchronizer bypass and its reset
tree within the 2 ns bound, and the views put the partition's part 130 ps
below what flat timing finds. The flow now holds the partitions' reset pins
to a tighter bound than the constraint, and setup repair keeps 100 ps in
hand. A bound of 1.9 ns still missed by 69 ps in run 5, so it is 1.7 ns
since run 6.

Run 4 sped up group 3's trunk with wide wires, which brought its clock 60 ps
earlier. ``scan_out`` gained what ``scan_in`` lost, so the wires went back to
the tree's own.

Run 5 failed in the shift mode, which the flow does not time: there the reset
synchronizers' bypass adds its gate between ``ring_rst_n`` and
``ring_out_valid``. From run 6 the flow leaves ``test_mode`` free, with its
own paths cut, so that the functional bounds also cover the bypass.

Run 7 went to sign-off's timing checks, which failed the slack of the same
scan ports, 409 ports with no buffer between pin and logic, and the
constraint's 6 ns bound from ``ring_rst_n`` to ``ring_out_valid``, which
matched no path: in this netlist case analysis on ``test_mode`` cuts the ring
synchronizer's bypass. Run 8 put a ``BUFx4`` on every port, and run 9 moved
that bound from the constraints into the flow, where ``test_mode`` is free.

Run 9's sign-off timing found the SRAMs too heavy for a register leaf: the
two SRAMs of pair 0 on one leaf took its slew to 67 ps at TT, where sign-off
allows 60 ps. From run 10 each SRAM has a clock buffer of its own, fed from
the net above that leaf.

The last layout
---------------

=============================== ============================================
figure                          run 12
=============================== ============================================
instances                       30,625 placed, 44,623 routed, 1,696,008
                                with fill
port and hold cells             1,570 port buffers, 3,210 hold cells
global route                    0 overflow after 102,999 on the first routes
router                          0 violations, 485,629 um of wire
antenna check                   0 (the kit has no antenna rules)
flat func SS                    setup -72.4 (TNS -1,904), hold +30.1
flat func FF                    setup +136.8, hold +9.0
flat shift SS                   setup +102.1, hold +30.1
flat shift FF                   setup +478.1, hold +9.0
GDS                             ``build/duranta_tle/final.gds``, 322 cells,
                                the partition's GDS merged
=============================== ============================================

Of the 90 paths that miss, 47 are scan ports of groups 1 to 3 in the
functional mode at SS, with 500 ps outside at the top's port and 500 ps
outside at the partition's pin. The other 43 are descriptor and AXI4 inputs
into early registers of ``u_desc_queue``, ``u_fetch`` and ``u_landing``, by up
to 19 ps: flat timing counts their budget from the mean of all registers,
most of which lie in the partitions. Run 11 had none of these on the
partition's earlier views. For example, a scan output in run 7::

    u_gate3/u_clock_gate/u_icg/GCLK                87.6
    u_group3/clkbuf_0_clk/Y                        382.4   (inside the partition)
    u_group3/u_fill_port/u_swizzle/bank_data[62]   QN at 687.9
    u_group3/output2766/Y                          769.8   (partition pin)
    scan_out[58]                                   999.4   required 924.6

The trunk from the group gate to group 3's clock pin takes about 230 ps, and
the 460 um to the port 230 ps more. Each such chain needs either a smaller
scan budget at the partition's pins or a pipeline flop at the top.

The GDS merge brings the cells of the partition's GDS in a second time, as
``NAME$1``, which sign-off reads as the cell of that name. A first try at
joining those copies back to their cells dropped instances inside the
partition, and sign-off's LVS found the partition not drawn as in its own
GDS, so the GDS stays as the merge writes it.
