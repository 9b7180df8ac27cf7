1.1 GHz grade: release 1.0 layouts timed at 909 ps
==================================================

Both levels' release 1.0 layouts (rebuilt from a clean tree, final netlists
and DEFs equal to release 1.0's by ``make release-compare``) were timed with
the grade's constraints as first committed at 152fb0e: clk at 909 ps and
every port budget in ns as for 1.0. The run was

::

    make timing-classes GRADE=1100 CLASSES_TOP_DIR=build/duranta_tle \
      CLASSES_PARTITION_DIR=build/tle_lane_group CLASSES_VIEWS=build/tle_lane_group/views

which times the partition alone, the top with the partition's views (as
sign-off does) and the flat top, at SS and FF, in both modes, and sorts
every failing endpoint into a class. This is the baseline for the grade's
work.

Worst slack by scope (ps):

=========  ==========  ========  ===========  =========
scope      func SS     func FF   shift SS     shift FF
=========  ==========  ========  ===========  =========
partition  +27.4       +210.7    +482.6       +746.8
top        **-64.3**   +142.7    +48.6        +439.3
flat       **-69.8**   +145.0    +66.1        +444.8
=========  ==========  ========  ===========  =========

Hold met everywhere (worst +5.1 ps, flat at SS). The partition keeps
+27.4 ps on ``stat_head_set`` and +66 ps inside. Every miss is a setup miss
of the functional mode at SS, on top ports:

=====  ===================  =========  =====  ===============================================================
scope  class                endpoints  worst  worst path
=====  ===================  =========  =====  ===============================================================
top    inputs: scan ports   40         -64.3  ``scan_in[53]`` to ``u_group3/scan_in[5]``
top    inputs: AXI4         77         -60.0  ``m_axi_arready`` to ``u_fetch/burst_entry[1][1]`` (D)
top    outputs: scan ports  18         -42.9  ``u_group1/scan_out[10]`` to ``scan_out[32]``
top    inputs: descriptor   7          -39.3  ``desc_valid`` to ``u_desc_queue/count[0]`` (D)
flat   outputs: scan ports  28         -69.8  ``u_group1/.../bank_data[62]`` (QN) to ``scan_out[32]``
flat   inputs: scan ports   34         -48.4  ``scan_in[53]`` to ``u_group3/u_fill_port/half_data[97]`` (SI)
flat   inputs: AXI4         54         -42.4  ``m_axi_arready`` to ``u_fetch/burst_entry[1][1]`` (D)
flat   inputs: descriptor   5          -21.8  ``desc_valid`` to ``u_desc_queue/count[0]`` (D)
=====  ===================  =========  =====  ===============================================================

No endpoint fails in the other classes: partition internal, partition pins
(top register paths into and out of the partitions), top register paths,
spine, group clock-gate enables, SRAM paths and scan shift.

What the paths show
-------------------

Every failing input path carries hold padding that the 1.0 flow sized for
1000 ps. At the top, ``m_axi_arready`` passes two HB1xp67 cells (93 ps at
SS) between its port buffer and its logic, and the input budget counts from
a reference register whose late arrival (538.9 ps) lies 81 ps after the
capture register's early one. Inside the partition, ``scan_in[9]`` passes an
HB2xp67 port buffer and two more hold cells, 230 ps at SS, although it meets
hold at FF by 54 ps: the partition's hold repair also padded ends that met
its margin. The scan outputs leave each partition 441 ps after its clk pin
and cross 117 ps of buffered wire to the south or north edge.

Mean clk arrival at the top's registers: 498.5 ps at SS and 283.1 ps at FF
(``make clock-arrival`` on the same layout), the figures that the grade
must hold within 10 ps.
