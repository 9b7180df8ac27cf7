Layout runs
===========

These are the runs of the lane-group partition that decided something about
its back end, at ``LAYOUTS`` = 8 and from the same placement (24,175
instances). Slack is the flow's own on the last wires of the run, in ps,
setup at SS and hold at FF. Hold cells are those that hold repair placed at
the clock tree stage. Area is the core's utilization by cells, taps and
SRAMs. Each run has a short record, and ``tle_lane_group.png`` shows the
routed partition.

=============== ============ ====== === ===== ===== ======== === ===== ===============
run             stage        setup  TNS hold  hold  overflow DRC area  record
                reached                       cells
=============== ============ ====== === ===== ===== ======== === ===== ===============
SRAMs on a leaf clock tree   +84.6  0   +10.0 2,955 not run  --  53.2% `SRAM clocks`_
SRAMs on trunk  global route +76.1  0   +10.3 1,865 0        --  52.7% `SRAM clocks`_
chains by leaf  final        +114.1 0   +10.0 726   0        0   52.0% `Scan order`_
port buffers    final        +93.8  0   +12.1 450   0        0   52.1% `Sign-off`_
=============== ============ ====== === ===== ===== ======== === ===== ===============

The last row is the layout that sign-off judged.

.. _SRAM clocks: sram_clocks.rst
.. _Scan order: scan_order.rst
.. _Sign-off: signoff.rst
