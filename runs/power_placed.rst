Power at idle, partial and full load
====================================

``make power`` simulates the three loads of the specification (section Power)
on the placed netlists of both levels, in zero delay with the kit's cell
models, and records the switching activity of every net over each load's
window. Each pin is given the activity of its net, and the power is then
computed at the typical corner with the placement's parasitic estimate. SRAMs
are counted by the specification's figures, weighted by the share of the
window in which their ``ce_in`` is high. Every figure here is an estimate,
because it rests on those SRAM figures and on typical-only SRAM views, and
because neither level has a clock tree yet.

The figures were taken at commit 7975c7f, on layout files that were not yet
committed. The netlists are identified by the first 16 hex digits of their
SHA-256:

============================ ================ ================
file                         ``duranta_tle``  ``tle_lane_group``
============================ ================ ================
``placed.v``                 6f2e44d72ec26ca1 23fa3eb3da15c01b
``placed.odb``               4f8fc75636ad3737 ffa7c8ce514e7e99
============================ ================ ================

Result
------

The full load is the top-level testbench's workload (``+test=workload
+pattern=1``), which passed on these netlists with lane 0 busy for 100% of
the window. Idle and partial load are run by the power bench in ``tb/power``.
The tile data is the checker pattern, which the data search found best (see
Full-load data search).

========= ============ ===== ============================= ====== ===== ====== ======= =====
load      window (ns)  top   groups 0 to 3                 cells  SRAMs  total  share   limit
========= ============ ===== ============================= ====== ===== ====== ======= =====
full      739 to 3370  13.09 17.85, 17.90, 17.93, 17.92    84.67  73.00 157.67
idle      363 to 2363  2.24  0.01 each                     2.28   0      2.28   1.4%    15%
partial   547 to 3130  4.69  18.16, 0.01, 0.01, 0.01       22.88  20.85  43.73  27.7%   40%
========= ============ ===== ============================= ====== ===== ====== ======= =====

Powers are in mW. Idle is 2.7% of the full load's cell power alone, inside the
15% that the design aims at. In idle every SRAM was disabled for the whole
window. At full load the landing SRAMs were enabled for 75% of the window and
the staging SRAMs for 67%; in partial load they were enabled for 17% and 68%
(group 0 only).

With the routed partition
-------------------------

The partition has since been routed and extracted, so the run was repeated
with its final netlist and SPEF (``POWER_STAGE_tle_lane_group=final``) and its
clock tree in place of the assigned slew. The top was still placed, in a newer
version. This run was taken at commit 9ba61d5 on the netlists ``duranta_tle`` ``placed.v`` 5f7b72a0daccd03a and
``tle_lane_group`` ``final.v`` f8ba058712aaf993.

========= ===== ============================= ====== ===== ====== ======= =====
load      top   groups 0 to 3                 cells  SRAMs  total  share   limit
========= ===== ============================= ====== ===== ====== ======= =====
full      12.97 21.75, 21.81, 21.86, 21.85    100.24 73.00 173.24
idle      2.29  0.02 each                     2.35   0      2.35   1.4%    15%
partial   4.70  22.13, 0.02, 0.02, 0.02       26.88  20.85  47.73  27.5%   40%
========= ===== ============================= ====== ===== ====== ======= =====

The tree and the extracted wires add about 4 mW to each active group. Idle is
2.3% of the full load's cell power.

Gated clocks
------------

The first run gave a parked group 4.12 mW, all of it internal power of its
flops, although its clock had not toggled once in the simulation. The timer
gives a clock pin the activity of its clock over any annotation, so every
gate looked open. The power script now removes the clocks once the
constraints have set drives and loads, and every pin keeps its simulated
activity. Without a clock tree a clock net is a single driver for thousands
of pins, so its sinks are given a slew of 20 ps, close to the 19 ps mean that
the routed partition's tree gives at its flops at the typical corner.

The second run still found the partial load over its limit. On the top-level
netlist of that hour every other request underran, so lane 0 was busy for
only 40% of the full-load window. The netlist above replays every request.

=========================== ============== ============== ===============
figure                      clock activity simulated      simulated,
                            on every pin   activity       full rate
=========================== ============== ============== ===============
full load (mW)              108.14         104.90         157.67
idle (mW, share)            18.78, 17.4%   2.24, 2.1%     2.28, 1.4%
partial load (mW, share)    56.00, 51.8%   43.62, 41.6%   43.73, 27.7%
=========================== ============== ============== ===============

Checks of the method
--------------------

The activity by pin was checked against a dump of every signal of the partial
run, read by the timer's VCD reader with nets followed. Group 0 came to the
same power in every group of the report, 34.0 mW with the SRAM views
included. The netlist runs repeat the window and the figures of a first run
of the same load, and a netlist whose nets the activity file does not know
stops the check.

To see the check fail, one staging SRAM's ``ce_in`` was tied high in a copy of
the partition's netlist (``POWER_NETLIST_tle_lane_group``)::

    FAIL idle: an SRAM is enabled for 100.00% of the window

Not checked
-----------

Glitches are not counted, because the simulation has no delays. The
partition's hardened Liberty view gives the top its pin loads but no power,
so each group is analysed in its own netlist and added. The top's clock
tree, its extracted parasitics and its final netlist are still to come, and
``POWER_STAGE`` selects them once they exist.
