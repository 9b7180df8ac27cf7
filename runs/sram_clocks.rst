SRAM clocks of the lane group
=============================

The eight staging SRAMs of ``tle_lane_group`` are clocked through the two
set gates of ``u_staging``, four SRAMs behind each. Their clock pins are taken
off before the tree is built, so that the builder balances the registers
alone, and are hung on the tree afterwards. These runs decided where.

In the first run the set gates stayed where the builder had put them, on a
register leaf, and one BUFx12f drove all four clock pins of a set. Each pin
loads 25 fF, so that buffer drove 115 fF with a 172 ps edge, and the SRAMs
were clocked about 60 ps after the registers. Every SRAM input has 50 ps of
hold, and hold repair at FF started from -61 ps::

    cts: slow mean register arrival 228.1, SRAM clocks 282 284 285 294 295 297
    cts: fast mean register arrival 125.7, SRAM clocks 161 163 164 172 174 175
    tree: ... slow setup 37.6 ... hold -49.7 ... fast setup 238.9 ... hold -61.3
    [INFO RSZ-0032] Inserted 2955 hold buffers.

A buffer of its own for each SRAM pin and a gate on the second level of the
tree still left the SRAMs 45 ps late at SS, since the ICGx4 took 88 ps. In the
run we kept, each set gate is sized to ICGx8DC, moved to the middle of its SRAM
row and hung on the net of the tree's root buffer, and each SRAM pin has its
own BUFx12f in the pin channel beside it. The SRAMs now see the clock before
the registers, which costs the paths into them little and gives the 218 ps
read time back::

    cts: slow mean register arrival 238.5, SRAM clocks 196 197 202 204
    cts: fast mean register arrival 131.3, SRAM clocks 107 108 113 114 115

=========================== ============ ============
figure                      on a leaf    on the trunk
=========================== ============ ============
SRAM clock against mean, SS +54 to +69   -42 to -35
SRAM clock against mean, FF +35 to +49   -24 to -16
worst hold before repair    -61.3 ps     -34.5 ps
hold cells at the tree      2,955        2,213
=========================== ============ ============

The worst hold before repair on the trunk is at the ``fill_*`` inputs, whose
minimum delay of 0 meets the capture register's late derate with no common
clock path. Freeing the kit's HB delay cells for hold repair then took the
hold cells of that run from 2,213 to 1,865. A hold margin of 5 ps in place of
10 ps saved only 130 of 2,213, so the margin stays at 10 ps.

The gate's own enable now has the least setup slack of the partition at
sign-off (+159 ps at SS, ``start`` to ``u_set1_clock_gate/u_icg/ENA``), because
the gate is clocked from the trunk. Not checked: the SRAM clock pins are not
held to a slew limit by their Liberty view, and the typical-only view leaves
their timing an estimate.
