Routed layout and the first whole sign-off runs
===============================================

The flow now runs from the placed design through the clock tree, global and detailed
routing on M1 to M7, filler cells, the final report and the GDS merge. On 8 threads the whole
build from synthesis to GDS takes about two minutes. The scan chains are stitched after the
first global placement (eight chains, chain 0 on ``pclk``, the ``clk`` chains within one flop
of each other), and the clock tree is described in ``clock_tree.rst``.

Global route had no overflow against the full track capacity in any run. The first routes
overflowed on 4,594 to 5,058 gcell edges, which the router's extra rounds cleared; 6 to 8
edges stay over the 25% derated capacity with free tracks left, and 0.2% of the die is above
100% of what detailed routing can fill, around (160, 88) um, between the scheduler and the
descriptor row. Detailed routing then ended with 0 violations after 28 rounds. Timing at
global route was within 40 ps of the routed figures, so we went on without changing settings.

Whole sign-off runs
-------------------

Each run below is ``signoff run signoff/siljan_txs.toml`` on the routed DEF and GDS, in
both modes. Only one ran at a time.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Failing checks that belong to the layout
     - Cause and fix
   * - routed_1
     - stopped
     - rtl, structure, crossings, equiv (error), parasitics
     - The SRAM clock buffers and their nets were both named ``sram_clock_N``; Yosys
       refuses a cell named like a signal. Buffers became ``sram_clock_buffer_N``.
   * - routed_2
     - FAIL, 18 passed
     - electrical (port buffers), crossings, sdc
     - Placement repair had removed the buffer of ``gnt_ready[2]``; a hook puts it back.
       The APB bridge and reset crossings were listed, and the scan ports got a ``func``
       budget.
   * - routed_3
     - stopped
     - electrical (slew)
     - A NAND2x1 net across the core read 463 ps at SS against 320 ps; repair keeps a 20%
       slew and capacitance margin now.
   * - routed_4
     - FAIL, 26 passed
     - ir
     - See below.
   * - routed_5
     - FAIL, 21 passed
     - none
     - The grid of the next section. The RTL at 896 ports fails three bench runs, so
       power and ir could not run.

routed_2 also failed hold in ``shift`` before that run: ``rst_n`` to
``u_reset_sync.first`` missed by 8 to 15 ps, since the flow's constraints took hold off the
reset pins. The flow now keeps their hold check (shift times them as tester inputs). The
routed_2 report, as far as the layout goes:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: gnt_ready[2]
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 2957 crossings with no [[crossing]] entry: presetn (asynchronous)
           to u_apb.u_reset_sync.first (pclk), rst_n (asynchronous) to ...
   FAIL  sdc          19 of 21 items passed
           fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns ...
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed

routed_4 on the layout of run 6:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.01 % (at most 3), 28.1 mV at g_lane[3].u_desc.u_sram.u_macro (219.52, 41.904)
           fail drop/VSS: 3.951 % (at most 3), 27.7 mV at g_lane[0].u_token.u_sram.u_macro (8.36, 121.056)
   FAIL  mutants      0 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF FAIL siljan_txs (not signed off): 26 passed; failed: mutants, ir

.. list-table:: routed_4 figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - +95.8 / +242.5 / +317.2 ps
   * - hold slack, func, SS / TT / FF
     - +28.9 / +21.1 / +10.8 ps
   * - setup slack, shift, SS
     - +4,883 ps
   * - clock latency, skew, port skew (sign-off)
     - 302, 31, 17 ps
   * - power at the workload
     - 105.1 mW, of which SRAMs 92.3 mW
   * - cell area, utilization
     - 8,501 um2, 56.7% of 32,425 um2
   * - wire, vias
     - 547,612 um, 674,585
   * - DRC, routing violations
     - 0, 0

Static drop
-----------

The drop analysis of the placed grid had read 2.7% (VDD) with the stated SRAM powers and
default activity. Sign-off reads 4.0%, with the workload's 105 mW, of which the SRAMs take
92 mW (their stated power and their own internal power). The drop is highest at the SRAMs
farthest from a bump column of their rail: descriptor bank 3 at the east edge is 41 um from the
last VDD column, and the lane 0 token SRAM at the west edge 42 um from the first VSS column.
The logic between them reads 10 mV or less.

.. list-table:: worst drop, sign-off's ``ir``
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - M5, M6, M7 at 10.8 um, M8 and M9 1.6 um wide at 8 um (routed_4)
     - 4.01%
     - 3.95%
   * - plus M6 and M7 over the SRAMs at 5.4 um
     - 3.51%
     - 3.57%

The M8 and M9 straps were then widened to 2.0 um (the layer's largest width) at a 6 um
pitch, and the feed points moved onto the new M9 straps. The flow's own analysis (stated SRAM
powers, default activity) went from 2.73% to 1.91% (VDD) and from 2.46% to 1.83% (VSS)
over the two changes. Sign-off could not measure this grid with its workload, which fails on
the RTL of routed_5, so power and ir end in an error there. We ran ``ir`` alone on routed_5's
layout with the bench's mixed run as the workload instead (``[power] workload`` in a copy of
the configuration under build/): 103 mW against the workload's 105 mW on routed_4, since the
SRAMs draw most of it.

.. list-table:: worst drop, sign-off's ``ir``
   :header-rows: 1

   * - Grid, activity
     - VDD
     - VSS
   * - routed_5's grid, mixed run, 103 mW
     - 1.89%
     - 2.09%

The figure with the workload itself stays open until the bench passes on the RTL.

routed_5 on the layout of run 7, where the layout's checks all pass:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  bench        12 of 15 items passed
           fail run/test=workload,seed=1: BENCH FAIL, after: ERROR cycle 13133 (16023000):
           pick at cycle 12933: port 956, eligible and backlogged on link 2, passed over by
           257 picks of its (link, lane) pair
   ERROR ir           0 of 1 items passed
           error run: the workload test=workload,seed=1 fails on the final netlist
   SIGNOFF FAIL siljan_txs (not signed off): 21 passed; failed: bench, coverage, mutants,
   gatesim, power, ir, goals

Setup slack at SS is +90.1 ps at 1219.5 ps, hold at FF +12.8 ps, clock latency 315 ps and
skew 25 ps by sign-off's measure. The own scripts on this layout read 347.6 ps of insertion
at SS (limit 350 ps; the latest pin is an SRAM's) and 45.5 ps of skew, 35 ps at TT and FF.

Not run
-------

Mutation testing is the testbench's and stays open there. The 850 MHz revision was not
routed.
