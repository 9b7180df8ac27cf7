1.1 GHz grade: the top's grid
=============================

The grade draws more power than release 1.0 (clock 10% faster, SRAM figures
2.75 and 6.6 mW enabled), while its IR share at the top falls from 1.9% to
1.8% at full load. The grid was changed from the floorplan IR run's drop
map, on a placed top of the grade, by varying the grid settings of
flow/grade1100/duranta_tle.tcl and solving again (``make ir-duranta_tle
GRADE=1100``: 1.25 times the estimated full load, fed at every bump's pad,
with each partition's load lumped at its supply pins' middles, which reads
about 1.2 times sign-off's drop, runs/top_ir_factor.rst).

==================================================  ============  =========  =========
grid                                                SRAM figures  lumped     pads
                                                                  VDD / VSS  VDD / VSS
==================================================  ============  =========  =========
release 1.0                                         1.0 GHz       1.87/1.90  1.47/1.55
  with M7 straps added over the spine strip         1.0 GHz       1.87/1.90  1.47/1.55
  with M7 over the partitions at 1.8 um             1.0 GHz       1.70/1.69  1.47/1.55
  and M7 straps added over x = 90 to 186 um         1.0 GHz       1.70/1.69  1.42/1.49
  and M7 straps added over x = 0.5 to 186 um        1.0 GHz       1.70/1.69  1.40/1.49
release 1.0                                         grade         1.95/1.99  1.50/1.57
M7 over partitions 1.8 um, band 90 to 186 um        grade         1.78/1.76  1.44/1.51
grade: M7 over partitions 1.8 um, band 156 to 186   grade         1.77/1.76  1.15/1.24
==================================================  ============  =========  =========

The worst nodes were the four partitions' lumped loads (13.3 mV on group 3
at the bottom of the column), then the landing buffer's logic at
(137, 318) um, east of the SRAMs and north of the notch. Partition loads
take 60% of the top's power and reach the top's grid only through V6
arrays where M7 crosses their M6 supply pins, so M7 over the partitions at
1.8 um (a third of the core's pitch, each third strap on a core strap)
took 0.2% off the worst node. Extra straps over the spine alone changed
nothing; over the landing SRAMs' east side they took 0.06% off the pads'
figure there. The M8 and M9 mesh is at its width and spacing limits under
the same bumps and stays.

The band over the landing SRAMs' east side also covered their pin channel,
where the router left 161 violations on run 21 of
the record 1.1 GHz grade: closing timing, so the committed grid keeps the extra straps
over the spine strip alone, as the plan has them. The last row is on the
grade's final placement, whose pad figures are lower than the others',
which were solved on an earlier placement. It reads 1.77% (VDD) and 1.76%
(VSS) lumped at 1.25 times 315.4 mW, which puts sign-off's drop at full
load near 1.5%, against the grade's 1.8% at the top. Sign-off's own
figure is in the record 1.1 GHz grade: sign-off. The partition's grid
took extra M5 straps at its east edge (record 1.1 GHz grade: closing
timing).
