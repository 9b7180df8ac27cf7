..
   Written by flow/eco1_spare_table.py (make spare-table) from the
   spare maps of both levels' layouts; do not edit.

Duranta-TLE spare cells
=======================

Every cluster holds the same cells, all named ``spare_<cluster>_<kind><n>``:
four INVx1, four BUFx2, three NAND2x1, three NOR2x1, one each of AOI22x1,
OAI22x1, XOR2x1 and AO22x1 (the 2-input mux, its select through one of the
inverters), two SDFHx1 and two TIELOx1 that hold every input, clock pins
included. Places are the clusters' centres in um from the level's origin.

Partition, 1.0 GHz grade
------------------------

16 clusters, 352 cells.

========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
cluster           x         y cluster           x         y cluster           x         y cluster           x         y
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
r0c0           20.0      16.1 r0c1           52.7      16.2 r0c2           66.6      16.2 r0c3           99.3      16.2
r1c0           15.0      44.0 r1c1           44.8      44.4 r1c2           74.4      44.1 r1c3          103.9      44.3
r2c0           15.2      72.4 r2c1           44.8      72.5 r2c2           74.4      72.2 r2c3          104.0      72.4
r3c0           20.0     100.4 r3c1           52.7     100.4 r3c2           66.6     100.4 r3c3           99.3     100.4
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Top level, 1.0 GHz grade
------------------------

95 clusters, 2090 cells.

========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
cluster           x         y cluster           x         y cluster           x         y cluster           x         y
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
r0c5          157.6      16.5 r0c6          183.8      16.5 r0c10         297.8       8.4 r1c6          183.8      45.2
r1c10         308.7      45.2 r2c6          183.8      73.8 r2c10         308.7      73.8 r3c5          157.6     102.5
r3c6          183.4     102.3 r3c10         308.7     102.5 r4c5          157.6     131.2 r4c6          184.5     131.2
r5c5          157.6     160.0 r5c6          183.5     160.4 r5c10         308.7     160.0 r6c5          157.6     188.6
r6c6          183.5     188.6 r6c10         308.7     188.6 r7c5          157.6     217.2 r7c6          182.8     217.3
r7c10         308.7     217.2 r8c5          157.6     246.0 r8c6          182.8     246.5 r8c10         308.7     246.0
r9c0           14.6     274.6 r9c1           42.9     274.6 r9c2           71.3     274.6 r9c3           99.5     274.6
r9c4          127.9     274.6 r9c5          156.2     274.6 r9c6          183.7     274.3 r9c10         308.7     274.6
r10c0          14.6     303.3 r10c1          42.9     303.3 r10c2          71.2     303.3 r10c3          99.5     303.1
r10c4         127.8     303.2 r10c5         156.2     303.3 r10c6         183.7     303.3 r10c10        308.7     303.3
r11c0          14.6     332.0 r11c1          42.9     332.0 r11c2          71.2     327.9 r11c3          99.6     332.0
r11c4         127.5     327.5 r11c5         156.3     332.0 r11c6         183.4     332.0 r11c10        308.7     332.0
r12c0          14.6     360.6 r12c1          42.9     360.7 r12c2          60.2     360.6 r12c3         100.0     360.6
r12c5         156.2     360.6 r12c6         183.8     360.6 r12c10        308.7     360.6 r13c0          14.6     389.3
r13c1          43.0     389.3 r13c2          71.3     389.3 r13c3          99.5     389.3 r13c4         127.9     389.3
r13c5         156.2     389.3 r13c6         184.6     389.3 r14c0          14.6     418.1 r14c1          42.9     418.0
r14c2          60.2     418.1 r14c3         100.8     417.8 r14c5         156.2     418.1 r14c6         183.6     418.1
r14c10        308.7     418.1 r15c0          14.6     446.7 r15c2          71.2     447.0 r15c3          99.5     446.7
r15c4         127.9     447.0 r15c5         156.2     446.7 r15c6         183.4     446.7 r15c10        308.7     446.7
r16c0          14.6     475.3 r16c1          42.9     475.3 r16c2          71.2     475.3 r16c3          99.5     475.3
r16c4         127.8     475.3 r16c5         156.2     475.3 r16c6         183.8     475.5 r16c10        308.7     475.3
r17c0          14.6     504.1 r17c1          42.9     504.1 r17c2          71.3     504.1 r17c3          99.5     504.1
r17c4         127.9     504.1 r17c5         156.2     504.1 r17c6         183.8     504.1 r17c7         212.8     512.2
r17c8         241.2     512.2 r17c9         269.5     512.2 r17c10        297.7     512.2
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Partition, 1.1 GHz grade
------------------------

16 clusters, 352 cells.

========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
cluster           x         y cluster           x         y cluster           x         y cluster           x         y
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
r0c0           20.0      16.2 r0c1           52.7      16.2 r0c2           66.6      16.2 r0c3           99.3      16.2
r1c0           15.2      44.4 r1c1           44.8      44.0 r1c2           74.4      44.3 r1c3          104.0      44.1
r2c0           15.1      72.2 r2c1           44.7      72.5 r2c2           74.4      72.5 r2c3          104.1      72.4
r3c0           20.0     100.4 r3c1           52.7     100.4 r3c2           66.6     100.4 r3c3           99.3     100.4
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========

Top level, 1.1 GHz grade
------------------------

97 clusters, 2134 cells.

========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
cluster           x         y cluster           x         y cluster           x         y cluster           x         y
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
r0c6          183.8      16.5 r0c10         297.8       8.4 r1c5          157.6      45.2 r1c6          183.8      45.1
r1c10         308.7      45.2 r2c5          157.6      73.8 r2c6          183.8      73.8 r2c10         308.7      73.8
r3c5          157.6     102.5 r3c6          183.6     102.5 r3c10         308.7     102.5 r4c5          157.6     131.2
r4c6          184.5     131.2 r5c5          157.6     160.0 r5c6          183.8     159.8 r5c10         308.7     160.0
r6c5          157.6     188.6 r6c6          183.7     188.6 r6c10         308.7     188.6 r7c5          157.6     217.2
r7c6          183.4     217.3 r7c10         308.7     217.2 r8c5          157.6     246.0 r8c6          183.2     244.9
r8c10         308.7     246.0 r9c0           14.6     274.6 r9c1           42.9     274.6 r9c2           71.3     274.6
r9c3           99.5     274.6 r9c4          127.9     274.6 r9c5          156.2     274.6 r9c6          183.8     274.6
r9c10         308.7     274.6 r10c0          14.6     303.3 r10c1          42.9     303.3 r10c2          71.2     303.3
r10c3          99.5     303.3 r10c4         127.8     303.5 r10c5         156.2     303.3 r10c6         183.8     303.3
r10c10        308.7     303.3 r11c0          14.6     332.0 r11c1          42.9     332.0 r11c2          71.1     327.9
r11c3          99.8     332.0 r11c4         127.3     327.4 r11c5         155.8     331.8 r11c6         183.4     331.8
r11c10        308.7     332.0 r12c0          14.6     360.6 r12c1          42.9     360.7 r12c2          60.2     360.6
r12c3         101.0     360.9 r12c5         156.2     360.6 r12c6         183.8     360.4 r12c10        308.7     360.6
r13c0          14.6     389.3 r13c1          43.0     389.3 r13c2          71.4     388.8 r13c3          99.6     389.3
r13c4         127.9     389.3 r13c5         156.2     389.3 r13c6         184.5     389.3 r14c0          14.6     418.1
r14c1          42.9     418.0 r14c2          60.2     418.1 r14c3         100.8     416.7 r14c5         156.2     418.1
r14c6         183.7     418.0 r14c10        308.7     418.1 r15c0          14.6     446.7 r15c1          42.9     446.7
r15c2          71.2     447.0 r15c3          99.5     446.7 r15c4         127.8     447.0 r15c5         156.2     446.7
r15c6         183.2     446.7 r15c10        308.7     446.7 r16c0          14.6     475.3 r16c1          42.9     475.3
r16c2          71.2     475.3 r16c3          99.5     475.3 r16c4         127.8     475.3 r16c5         156.2     475.3
r16c6         183.8     475.5 r16c10        308.7     475.3 r17c0          14.6     504.1 r17c1          42.9     504.1
r17c2          71.3     504.1 r17c3          99.5     504.1 r17c4         127.9     504.1 r17c5         156.2     504.1
r17c6         183.8     504.0 r17c7         212.9     512.2 r17c8         241.1     512.2 r17c9         269.5     512.2
r17c10        297.7     512.2
========= ========= ========= ========= ========= ========= ========= ========= ========= ========= ========= =========
