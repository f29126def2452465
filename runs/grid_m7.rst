Static drop and the M7 straps
=============================

The first drop analysis of the placed RTL (run 2) read an impossible figure:

.. code-block:: text

   Net              : VDD
   Total power      : 9.09e-02 W
   Worstcase IR drop: 7.17e-01 V
   Percentage drop  : 102.41 %

The grid had M5 and M6 straps under the M8 and M9 mesh, joined M6 to M8 directly. M6 and M8
both run horizontally, so they met only where two straps happened to overlap, and most of the
current had no way down. We added M7 straps (0.288 um, 10.8 um pitch, like M5 and M6), so
that M6 to M7 and M7 to M8 each cross at right angles, and joined M6 to M7 with the 0.078 um
cut pitch that the V6 spacing needs.

The analysis runs at the typical corner (0.70 V) with 3, 5 and 8 mW on each 256x32, 256x64
and 256x128 SRAM, cell power from default switching activity, and M8 and M9 at 10 ohm/um at
minimum width (the kit's LEF gives them none). Supply enters through 16 um bumps on M9, 50 um
apart for each rail.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - VDD worst drop
     - VSS worst drop
     - Descriptor row drop (VDD)
   * - 2
     - M5, M6, M8, M9
     - 102.4%
     - 59.2%
     - 72.8%
   * - 3
     - M5, M6, M7, M8, M9
     - 2.65%
     - 2.41%
     - 2.07%
   * - 4
     - same, RTL of run 4
     - 2.73%
     - 2.46%
     - 2.06%

The descriptor row stays under the 2.5% at which the plan would spread its SRAMs, so the row
keeps its 10 um channels. The whole grid is within the 3% limit, but with little room, and the
cell power here comes from default activity, not from the workload; sign-off's ``ir`` check on
the routed layout is the figure that counts. The routing deck was not run on the new vias.
