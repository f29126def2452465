First placement of the RTL
==========================

The first complete RTL (``NUM_PORTS`` = 1,024) was synthesized at the slow corner with LVT and
RVT cells and placed through timing repair. Synthesis took 17 s and the flow from floorplan to
the placed checks about 45 s on 8 threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - SRAMs
     - Buffers
     - Ties
     - Other cells
     - Registers
     - Inverters
     - Area with SRAMs (um2)
   * - run 2
     - 52,071
     - 12
     - 176
     - 1
     - 51,882
     - 8,759
     - not counted
     - 16,463
   * - run 4
     - 51,915
     - 12
     - 157
     - 1
     - 51,745
     - 8,923
     - 11,440
     - 16,435

Most inverters follow a register: the kit's plain and scan flops have only QN, and synthesis
keeps each register's polarity so that the sign-off checks can pair it with the RTL. The
43 clock gates come from the RTL.

Placement
---------

The core is 226.3 x 141.2 um (run 4), die and core alike, at 54.1% starting utilization
counting the scan flops and SRAMs, and 55.2% after placement and repair. No cell is SLVT
(14,959 LVT, 44,184 RVT). The scan swap turned 8,923 flops into SDFH cells.

At the flow's 1176.5 ps, repair took the worst slack from -375 ps (the descriptor write data,
before buffering) to a met clock in run 4. With the sign-off constraints at 1219.5 ps:

.. code-block:: text

   func slow setup_wns_ps 73.53 hold_wns_ps 39.92
   func fast setup_wns_ps 344.43 hold_wns_ps 9.16
   func tns_ps 0.0
   shift slow setup_wns_ps 4924.06 hold_wns_ps 25.83

The worst core path runs from the lane 3 token SRAM's read data into ``c_word`` (+73.5 ps);
the SRAM carries the 10% derate of its typical-only view, so this figure is an estimate. The
closest hold ends are SRAM data inputs at FF (+9 ps with ideal clocks), which the clock tree
stage has to watch, since the SRAMs want about 50 ps of hold.

Run 2 read +35.7 ps on the RTL before the eligibility paths were shortened; its worst path
ended at ``u_sched.link_ok``.

Unchecked here: routing, congestion, the clock tree, hold with a real tree, and signoff's
full run. ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL: lock, placement,
constrained and sdc pass, and exceptions is open only for the two scan-port false paths of
``func.sdc``, which match no path until the chains are stitched.
