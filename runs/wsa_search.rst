Full-load data search
=====================

The specification (section Power) asks for full-load tile data chosen by a
search for the highest weighted switching activity over reachable states.
``make wsa-search`` runs the genetic algorithm of "ALPS: A Peak Power
Estimation Tool for Sequential Circuits" (Corno, Rebaudengo, Sonza Reorda,
Violante) over the data of the global buffer. Every state is reached from
reset through the ports, so no individual has to be moved onto a reachable
state, and no register is forced.

An individual is a 64-bit genome of the power bench's data family. Two 16-bit
words are picked by the parity of chosen element address bits (8 mask bits
over address bits 8 to 1), and a third word inverts them in blocks picked by
the parity of chosen block address bits (8 mask bits over bits 16 to 9). The
family holds the package's alternate pattern (``00005555aaaa0011``) and its
zero pattern exactly, but not the random or checker patterns, whose words
come from a hash of the address.

The fitness is the zero-delay switching of the full-load stream (four groups,
transposed, two replays a tile, back to back) on the placed netlists of both
levels: each net's toggles over the window times its capacitance, divided by
the window's cycles. A net's capacitance is its load pins from the typical
Liberty views plus a wire of 3 um + 2 um per fanout at 0.173 fF/um, the
platform's signal wire value. The search runs four tiles (1,095 cycles), since
every tile repeats the same data and the ranking is all that is used.

The run
-------

Seed 1, eight individuals, six generations after the first, the best two kept
in each, parents by tournaments of two, uniform crossover with each bit
swapped at 0.5, and two random bits flipped in each child. The first
generation holds the family's forms of the alternate and zero patterns and six
random genomes. Two simulations of two threads each ran at a time, and the
49 simulations took 425 s. The netlists were copies of ``duranta_tle``
``placed.v`` 6f2e44d72ec26ca1 and ``tle_lane_group`` ``placed.v``
23fa3eb3da15c01b (SHA-256, first 16 hex digits), taken at commit 7975c7f, the
same netlists as the first result of Power at idle, partial and full load.

============================ ============ ===================
data                         pF per cycle toggles per cycle
============================ ============ ===================
pattern 1, checker           199.48       30,472
pattern 2, alternate         199.01       30,356
pattern 0, random            181.14       20,281
pattern 3, address           150.30       8,056
pattern 4, zero              134.30       1,206
best genome (the alternate)  199.01
============================ ============ ===================

The mean of the population rose from 161.1 to 188.7 pF per cycle over the six
generations, but no child beat the alternate genome. The checker pattern is
the best data that the testbench can give, 0.2% above the alternate, so the
workload keeps ``+pattern=1`` and the power checks use it.

Four genomes made by hand, the alternate words with a block address bit
inverting them (``ffff5555aaaa0111``, ``0211``, ``0411``, ``0811``), came to
197.78 to 200.65 pF per cycle on the same netlists. The best of them is 0.6%
above the checker pattern. The search did not reach that form, because it
needs all 16 bits of the third word at once. A gain of 0.6% lies well inside
the uncertainty of the wire estimate, so the testbench needs no new pattern
for it.

Two earlier searches
--------------------

The first search started from eight random genomes and reached only 149.9 pF
per cycle after five generations, below the random pattern. It also ran while
the layout rewrote both placed netlists, so its scores mixed two versions of
the top level: the alternate pattern scored 163.5 there and 194.1 in the next
run, on unchanged data. The search now copies the netlists before the first
simulation and records their digests, and its first generation holds the
family's forms of the package's patterns.

======================== ===================== ===================== ==========
search                   first generation      netlists              best
======================== ===================== ===================== ==========
first                    8 random              rewritten during run  149.9
this run                 alternate, zero and 6 copied at the start   199.0
                         random
======================== ===================== ===================== ==========

A top netlist that names a cell with no model stops the search before any
score::

    FAIL wsa: the run for the window failed: it printed no window, see build/checks/wsa-bad/window.log

Not checked
-----------

Glitches are not counted, because the simulation has no delays. The wire
estimate by fanout is not the placement's, and the SRAMs count only by their
pin loads, not by their own figures. The window covers four of the
workload's ten tiles.
