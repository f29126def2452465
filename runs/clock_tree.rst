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

Insertion margin for the ECO rounds
-----------------------------------

After netlist freeze the tree stays as built, and an ECO round's detailed route may move clock
wires near the cells that it changes. At 347.6 ps of insertion at SS the base kept only 2.4 ps
from the limit, so we took the tree apart on the routed base (run 8) and rebuilt it in run 9
(``build/clk``, commit ``48d4e68``).

The latest pin of the base was the lane 3 descriptor SRAM. Its clock path at SS, without
derates, reads as follows.

.. code-block:: text

   22.4    22.4 ^ clk (in)                          39 um of M7 from the pin to the row north of lane 2
   33.5    56.0 ^ clkbuf_0_clk/Y                    root buffer that the tree builder adds on the port net
   22.1    78.0 ^ clock_trunk_1/Y
   39.3   117.4 ^ clock_trunk_2/Y                   103 um of M6 and M7 to the scheduler
  163.5   280.9 ^ clkbuf_4_13__f_clock_root/Y       four tree levels
   61.9   342.8 ^ sram_clock_buffer_10/Y
    4.9   347.6 ^ g_lane[3].u_desc.u_sram.u_macro/clk

Three causes stood out. First, the pin sits over the lane 2 token SRAM, so the first trunk buffer
stood on the first row north of that tile, and 78 ps went by before the trunk started. The
trunk itself already runs on M6 and M7 and was not changed. Second, the SRAMs aimed at the median
flop plus 40 ps, but the placement estimate errs on them by only about 20 ps more than on the flops
(SRAMs 23 to 28 ps and flops 4 to 5 ps under the estimate, derates on), so they came out 17 ps
behind the median on average and the latest of them closed the tree. Finally, each SRAM buffer
hangs on a net of the tree with a long wire. In the base, the latest register (335.0 ps) sat
below the net that also fed the lane 1 and lane 3 descriptor SRAMs.

The fixes are these:

* The lane tiles stand 4.32 um off the north and south core edges (``flow/macro_place.tcl``).
  Eight rows under and over them give the first trunk buffer a landing site 3 um from the
  clock pin, and every SRAM clock buffer a place beside its SRAM's clock pin, where eight of
  them had stood 5 to 44 um away.
* The first trunk buffer goes to the row nearest the pin (``flow/clock_trunk.tcl``), and the
  tree builder's root buffer on the port net is taken out again after the tree is built
  (``flow/clock_repair.tcl``). The trunk starts 43 ps earlier: 35.1 ps at the output of
  ``clock_trunk_1`` and 91.7 ps at ``clock_trunk_2`` in place of 78.0 and 117.4 ps. The longer
  wire behind ``clock_trunk_1`` costs 17 ps of that back.
* The SRAMs aim at the median flop, and they come out about 20 ps early, which suits the
  timing. With the landing site and an aim of +20 ps the tree reached 305.2 ps and 34.5 ps of
  skew, but the token SRAMs' reads into their context registers were left with 30 to 60 ps of
  setup slack at 1176.5 ps (33.7 ps at sign-off), against 106 ps or more on the paths into
  the SRAMs.
* Each tree net feeds one SRAM buffer at most. With the median aim alone, five SRAMs shared
  one net, and the registers below it became the latest at 315.5 ps.

.. list-table:: clk, routed and extracted, without derates
   :header-rows: 1

   * - Corner
     - Run
     - Registers (ps)
     - SRAMs (ps)
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 8, base
     - 310.6 to 335.0
     - 302.2 to 347.6
     - 347.6
     - 45.5
   * - SS
     - 9
     - 279.6 to 310.4
     - 237.8 to 302.9
     - 310.4
     - 72.6
   * - TT
     - 8, base
     - 226.2 to 250.3
     - 227.1 to 261.2
     - 261.2
     - 35.0
   * - TT
     - 9
     - 207.6 to 238.8
     - 182.5 to 227.8
     - 238.8
     - 56.2
   * - FF
     - 8, base
     - 177.1 to 202.3
     - 184.6 to 212.5
     - 212.5
     - 35.3
   * - FF
     - 9
     - 165.6 to 197.2
     - 150.5 to 185.2
     - 197.2
     - 46.7

Sign-off's ``slack`` check on run 9 gives 53.7 ps of setup at 1176.5 ps and 96.7 ps at
1219.5 ps (SS), against 48.4 and 90.1 ps for the base, and 12.8 ps of hold at FF, as before.
The 1176.5 ps figure was read on the first build of these scripts, which a rebuild repeated
exactly in its clock figures and hold slack. The worst setup path at 1176.5 ps runs from the
lane 3 token SRAM to its context register ``c_word[24]``. The routed layout has no DRC
violations from the router, the global route has no overflow, and the floorplan check passes.
The design has 58,077 cells (59,666 in the base), of which 500 are clock buffers and 2,947 hold
buffers (4,275 in the base), over 7,905 um2 of cell area (8,005 um2 in the base).

The frozen base
---------------

The next base build (run 10) kept these clock scripts and changed two things around them:
signals route from M2 up, and the port buffers that the flow puts back after repair are
BUFx4f cells (``runs/release_1_0.rst`` gives the reasons). The tree builder then met other
routes and loads, and ``make check-clock`` on that routed layout, which ``make signoff``
built from a clean checkout at commit ``0fcc853``, reads as follows.

.. list-table:: clk, run 10, routed and extracted, without derates
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 327.9
     - 62.8
   * - TT
     - 248.6
     - 46.9
   * - FF
     - 203.1
     - 38.5

Insertion at SS keeps 22.1 ps from the limit and skew 17.2 ps. The latest pin is a register of
the backlog vector, and the earliest the lane 0 list SRAM (265.0 ps at SS). The ECO
round of the 850 MHz revision made no edit, so the revision's tree is this one.

What is left
------------

The early SRAMs now set the skew at SS. The lane 2 list SRAM is clocked 72.6 ps before the
latest register, so skew has 7 ps of room where insertion has 25 ps. The SRAM buffers also
still hang long wires on the tree's nets, and the latest register sits below the leaf net that
feeds the lane 0 token SRAM (39 fF, 53 ps of slew into its clock gate). Placing each SRAM
buffer beside the driver of the net it taps, so that the long wire belongs to the SRAM's own
net, would take that load off the registers and let the SRAM aim be met more closely. We have
not tried it. Letting SRAMs share a net when no net of their own came within 10 ps of the aim
gave 47.7 ps of skew but 42.4 ps of setup at 1176.5 ps, below the base, and was dropped.
