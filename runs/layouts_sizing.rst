Sizing parameter
================

The first synthesis of the partition was run at three values of ``LAYOUTS``
with the same flow through placement. The top's own synthesis, with the
partitions as black boxes, gave 15,762 cells at that time (16,365 at RTL
freeze).

========= ============ ============ =========== ============
LAYOUTS   synthesized  placed       utilization worst slack
          cells        instances    placed      placed (ps)
========= ============ ============ =========== ============
4         20,695       23,677       50.3%       +121
8         20,990       23,967       50.6%       +123
16        22,764       25,966       50.6%       +124
========= ============ ============ =========== ============

The estimate of 24,000 instances a partition is met nearest by the placed
design at ``LAYOUTS`` = 8 (23,967), which is also the planned value, so it
stays at 8. Counted as synthesized cells, 16 would come nearest; we took the
placed count because the size estimate is one of placed instances.
