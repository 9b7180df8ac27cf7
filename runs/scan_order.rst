Scan order and hold cells
=========================

The partition's chains are stitched by location after global placement, so
neighbours on a chain often sit on different leaves of the clock tree, and
often behind different skew gates of ``u_skew``. A shift from one leaf to
another carries the skew and the 5% derates of both branches, with no common
path to take them back, and needs hold cells at FF. With the SRAMs already on
the trunk, hold repair placed 1,865 cells at the clock tree and 815 more at
global route, and most of them sat on scan inputs::

    holds grt 2680
    holds grt u_skew/SI 1840
    holds grt u_fill_port/D 481

Of the 1,152 scan inputs under 10 ps of hold slack at FF after the tree, not
one shared its clock leaf with the flop before it.

The fix reorders each chain once the tree stands. The flops of one leaf
follow each other in the order that the location stitching gave them, the
leaves in the order of their first flop on the chain, and each chain keeps its
flops, its length and its ports. The 13 chains then cross between leaves 561
times::

    scan: chains reordered by clock leaf, 561 shifts between leaves

========================= ============= =============
figure                    by location   by leaf
========================= ============= =============
hold cells, clock tree    1,865         726
hold cells, global route  815           375
utilization at the end    52.7%         52.0%
setup at SS, final        not run       +114.1 ps
========================= ============= =============

The floorplan check passes on the final database, so every chain still runs
from ``scan_in`` to ``scan_out`` on one clock, with 499 or 500 flops (40 on
``ring_clk``). The chains were not flushed in simulation, since no bench shifts
them yet.
