Top IR: floorplan run against sign-off
======================================

The floorplan IR run of the top (``make ir-duranta_tle``) read about half
the static drop that sign-off's ir check read on the same layout, and the
M8 and M9 mesh had been sized on sign-off's reading. All runs below are on
the layout of commit 701a6d9 (the frozen copy of its ``placed.odb``,
``final.odb`` and ``final.def``), with the bump feeds that ``flow/bumps.tcl``
writes from it, which are the 1,215 points of ``signoff/duranta_tle.toml``.

Cause
-----

Sign-off's IR folder (``build/signoff-top/ir``) shows that it solves each
rail with OpenROAD's grid solver, at 274.5 mW, and reads::

    Worstcase IR drop: 1.09e-02 V      Percentage drop  : 1.55 %    (VDD)
    Worstcase IR drop: 1.14e-02 V      Percentage drop  : 1.62 %    (VSS)
    Number of resistors: 2104560

The floorplan run solves with the layout tool's solver. Given sign-off's own
power of every instance, on the final layout, that solver reads 0.93% and
0.94%, while OpenROAD's solver on the same inputs reads 1.56% and 1.64%.
So the solver accounts for a factor of about 1.7, and the rest comes from
the load. Both solvers were made to write their networks as SPICE decks
(``write_pg_spice``), and the decks agree on everything but the partitions'
load:

* Every layer has the same resistance per length in both, from the
  platform's ``setRC.tcl`` and the 0.01 kohm/um given to M8 and M9 (for
  example M6 0.913 ohm/um on a partition's 0.416 um pin, M9 0.2 ohm/um on a
  2 um strap). The vias of each layer add up to within 10% of each other
  (V7 112 and 117 kS, V8 142 and 146 kS).
* OpenROAD draws a partition's whole current (78.5 mA of VDD at the
  floorplan load) at one node, which it joins by 1 mohm to one node on each
  of the partition's 21 supply pins, at the pin's middle (x = 246.24 um).
  The layout tool spreads the same current evenly over 7,749 nodes along
  those pins. With only the partitions drawing, OpenROAD reads 1.50% and the
  layout tool 0.89% (VDD), and with everything but the partitions 0.93% and
  0.95%.
* The feed points matter little: sign-off takes each as a 2 um square on M9,
  the floorplan run as a 0.5 um one, and 0.1 um or 2 um squares move the
  figure by 0.04 points.

The load of the floorplan run differs from sign-off's too. At full load it
counts 218.6 mW against sign-off's 274.5 mW: each partition 44.0 mW against
57.1 mW, because sign-off adds each SRAM's figure (2.5 mW) to the SRAM's own
Liberty power, so that a partition's eight SRAMs draw 35.7 mW and not 20 mW;
each landing SRAM 6.0 mW against 8.9 mW for the same reason; and the top's
cells 18.7 mW at an input activity of 0.5 against 10.5 mW in the workload.
The floorplan run's 1.25 times its estimate (273.3 mW) thus came close to
sign-off's full load by chance, and its figure at full load (0.86%) was
about 0.55 of sign-off's.

Fix
---

``flow/ir_top.tcl`` now adds each landing SRAM's Liberty power to its
figure, as sign-off does. The partitions' staging SRAMs still lack theirs,
since the partition's power file holds its cells alone. The run then solves
the pads a third time with each partition's load at the middle of its supply
pins, as sign-off's solver takes it: the partition's pins become plain wires
of the top and a copy of its abstract, whose supply pins are cut to 0.4 um at
their middle, stands in for it. The layout tool then puts a twenty-first of
the load on each pin, where OpenROAD shares it among the pins through its one
node, so this figure reads about 1.2 times sign-off's at the same load
(1.87% and 1.90% with sign-off's powers). The spread figure stays beside it.

Runs
----

The floorplan runs ran ``flow/ir_top.tcl`` as ``make ir-duranta_tle`` runs
it, by hand with the frozen layout, so that the target would not rewrite the
bump feeds in the sign-off configuration. The changed inputs came from copies
of the script and of its settings in the docs build folder. OpenROAD's solver
ran in a session of its own on the DEF (``read_def``, layer resistances from
the same ``setRC.tcl`` values, ``set_pdnsim_inst_power`` from a power list,
``analyze_power_grid -vsrc`` with the pad feeds). Drop in % of 0.7 V.

=========================================== ======== ======== ====== ====== ======
run                                         solver   layout   load   VDD    VSS
                                                              (mW)
=========================================== ======== ======== ====== ====== ======
sign-off ir check (SIGNOFF PASS record)     OpenROAD final    274.5  1.55   1.62
floorplan run before the fix, 1.25 times    layout   placed   273.3  1.07   1.05
  the same on the final layout              layout   final    284.2  1.05   1.04
  sign-off's instance powers                layout   final    274.5  0.93   0.94
  and 2 um feed squares                     layout   final    274.5  0.90   0.91
  and 0.1 um feed squares                   layout   final    274.5  0.94   0.95
  every via resistance doubled              layout   placed   273.3  1.24   1.23
  every layer resistance doubled            layout   placed   273.3  1.97   1.90
  partitions only                           layout   placed   219.8  0.89   0.87
  partitions only                           OpenROAD placed   219.8  1.50   --
  everything but the partitions             layout   placed   53.4   0.95   0.95
  everything but the partitions             OpenROAD placed   53.4   0.93   --
  the floorplan load                        OpenROAD placed   273.3  1.50   1.58
  sign-off's instance powers                OpenROAD final    274.5  1.56   1.64
  partition loads at the pins' middles      layout   placed   273.3  1.80   1.83
  the same with sign-off's instance powers  layout   final    274.5  1.87   1.90
floorplan run after the fix, pads, spread   layout   placed   287.5  1.09   1.06
floorplan run after the fix, pads, lumped   layout   placed   287.5  1.80   1.83
=========================================== ======== ======== ====== ====== ======

The fixed run also reads 2.04% and 1.99% with one feed point a bump. Each
run of the layout tool's solver took about a second a rail, OpenROAD's about
two minutes on the placed DEF and three on the final one, on one thread.

Not checked
-----------

The partitions' staging SRAMs still enter the floorplan run at their figure
alone, about 2 mW an SRAM below sign-off's count; the partition's power
script would have to count the SRAMs' Liberty power for that. The lumped
figure was not tuned to OpenROAD's joined node, and no run of the floorplan
grid sweep was repeated with it. Sign-off's ir check itself was not run
again, and no current density was looked at. Which treatment of a hardened
block's load is nearer to the silicon was not studied: the partition's cells
draw along its straps, which the spread figure models, and the partition's
own sign-off (0.47%) counts the drop inside it.
