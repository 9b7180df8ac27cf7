..
   Written by flow/eco2_spare_table.py (make eco2-spare-table) from the
   ECO 2 layouts' lists of changes and spare checks; do not edit.

Duranta-TLE spare cells used by release 1.3
============================================

Release 1.3 connected these spare cells of the top level. The
partitions use none. Places are in um from the top's origin, and the
distance runs from the spare to the cell that it joins. Every other
spare keeps its ties and its dont_touch, and the page Duranta-TLE
spare cells still gives every cluster's place.

1.0 GHz grade
-------------

1 used, 2067 left at the top level.

================== ======= ================== ======== ============= ====== =======
spare              cluster cell               joins    distance (um) x      y
================== ======= ================== ======== ============= ====== =======
spare_r11c2_mux2_0 r11c2   AO22x1_ASAP7_75t_R eco1_109 9.0           70.065 327.915
================== ======= ================== ======== ============= ====== =======

1.1 GHz grade
-------------

2 used, 2132 left at the top level.

================== ======= ================== ========= ============= ====== =======
spare              cluster cell               joins     distance (um) x      y
================== ======= ================== ========= ============= ====== =======
spare_r11c2_mux2_0 r11c2   AO22x1_ASAP7_75t_R eco1_83   5.5           72.333 327.915
spare_r10c0_buf_3  r10c0   BUFx2_ASAP7_75t_R  hold20212 26.0          14.283 302.535
================== ======= ================== ========= ============= ====== =======
