Clock tree from the south-west pin
==================================

The clock pin sits on M6 at the south-west corner, 5 um above the die's bottom edge, over the
lane 2 token SRAM, which blocks M1 to M4 there. The first legal row is north of that tile, so
the first trunk buffer stands there and the second at the centroid of the scheduler's cells
(86.5, 70.8 um). The tree builder then builds the whole tree below the trunk, clock gates
included, with BUFx12 cells and clock wires estimated on M5. Clock nets above the leaves are
routed on M5 to M7. The figures below are from ``scripts/clock_tree.tcl`` without derates,
over all 8,822 register clock pins and the 12 SRAM clock pins.

Trunk and tree
--------------

We first gave the tree builder the trunk's output and each clock gate's output as separate
roots. Each tree came out balanced on its own (11 ps of skew below the trunk), but the
gated trees were not balanced against the rest: the flops behind the output buffer gates
were clocked 300 ps after the others.

.. code-block:: text

   Latency 172.0 - 183.0 ps, skew 11.0 ps          (tree below the trunk alone)
   384.29  682.87 latency   298.58 skew             (all of clk, SS, placement estimate)

Building the whole tree from the clock source, with the trunk kept, balanced the gated
branches too. A trunk of four buffers 40 um apart cost 140 ps; two buffers cost 76 ps, and
the stock tree without our trunk reached the same latency as the two-buffer trunk, so the
trunk costs nothing over the tree builder's own wire from the far pin.

.. list-table:: whole tree, SS, placement estimate (tree builder's report)
   :header-rows: 1

   * - Trunk
     - Latency (ps)
     - Skew (ps)
   * - four BUFx12, 40 um apart
     - 379 to 408
     - 29
   * - two BUFx16f
     - 314 to 336
     - 22
   * - none (stock tree from the pin)
     - 306 to 339
     - 33

SRAM clock pins
---------------

The SRAM clock pins come off the clock before the tree and join it after. Hanging each one on
the nearest leaf put three SRAMs on one leaf and left the corner SRAMs 70 um from any leaf:
the lane 2 list SRAM was clocked at 483 ps against the flops' 310 to 360 ps (SS estimate).
Each SRAM now has a BUFx12 of its own. Its input net is picked among the tree's nets: four
candidates ranked by a rough delay estimate are timed in turn, and the closest to the aim
is kept.

The first routed tree showed that the placement estimate of these long clock wires is about
40 ps slower than extraction, so the SRAMs came out early. The aim is now the median flop
arrival plus 40 ps.

.. list-table:: routed, extracted, SS
   :header-rows: 1

   * - SRAM clock
     - Registers (ps)
     - SRAMs (ps)
     - Insertion (ps)
     - Skew (ps)
   * - nearest leaf
     - 303 to 339
     - 258 to 301
     - 339
     - 81 (FAIL)
   * - own buffer, aim median + 40 ps
     - 288 to 331
     - 273 to 339
     - 339
     - 67
   * - same, after the slew margin
     - 291 to 318
     - 310 to 337
     - 337
     - 46

At FF the last tree has 168 to 194 ps at the registers, 187 to 210 ps at the SRAMs and 41 ps of
skew; at TT 255 ps of insertion and 43 ps of skew. Sign-off's ``clocks`` check passes: 295 ps
of mean latency, 43 ps of skew and 28 ps of port skew, clock slew 27 ps.

What is left
------------

Insertion at SS is 337 ps against the limit of 350 ps, so the tree has only 13 ps to spare.
The gated branches are the deepest (two levels below each gate), and the clock gates sit at
the tree's leaf level. SLVT clock buffers would take about 40 ps off, which needs the SLVT
libraries in the flow.
