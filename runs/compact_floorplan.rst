Compact derivative: floorplan trials (runs 21 to 25)
====================================================

The compact derivative builds rtl/ (revision B) in a 207.36 x 129.60 um die
with ``flow/compact/config.mk``. Each trial ran synthesis, floorplan,
placement, the clock tree and global routing, each in a build folder of its
own, with the flow repairing at 1,176.5 ps. The trials differ only in the
descriptor row's channels, its height above the south edge and the placement
density. We judged them by the global router's edges over its adjusted
capacity after the last repair (every edge still had free tracks, so the
overflow against the full capacity is 0 in each) and by the placed timing at
SS with scan flops, clock gates, OCV and uncertainty in.

First plan (run 21)
-------------------

The base's arrangement with 5 um channels on every macro and a placement
density of 0.70. The starting utilization reads 63.8%, and the placed design
passed every stop check.

::

    [INFO GRT-9010] 63 gcell edges exceed the adjusted capacity by 70 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (140.2, 86.6) (142.5, 88.9) um: 113% of what detailed routing can fill

Every one of those edges lies within x = 140 to 155 um and y = 70 to 105 um,
at the north mouth of descriptor bank 1's channel and in the band above banks
0 and 1. 277 of the 714 nets that cross them connect to a descriptor bank's
logic by name, and most of the others join cells that repair added without a
hierarchical name.
Banks 1 to 3 have their pin edges in 84 um channels that the die's south edge
closes, so all 267 signal pins of each bank leave at the north end and turn
there. No edge over capacity lay in the pin bands or at the scheduler. The lane tiles' channels are half as long, open at both ends, and had
no such edge. The picture shows the first placement (cells grey, macros
green), drawn by ``scripts/layout_image.tcl`` from this run's clock tree
database.

.. image:: compact_first_placement.png

Drop on the first floorplan
---------------------------

The drop analysis ran on run 21's placed grid at the typical corner with the
stated macro powers, once with the base's bump array (``flow/ir_drop.tcl``,
8 VDD and 6 VSS bumps on this die) and once with the derivative's
(``flow/compact/ir_drop.tcl``, 12 of each).

.. list-table::
   :header-rows: 1

   * - Bumps
     - VDD
     - VSS
     - Descriptor row, VDD and VSS
   * - base's array, 8 and 6
     - 1.76%
     - 1.73%
     - 1.25%, 1.35%
   * - derivative's array, 12 and 12
     - 1.79%
     - 1.72%
     - 1.01%, 0.88%

The worst drop lies in the cell rows and barely moves. The derivative's array
halves the descriptor row's drop on VSS and takes each bump's current back to
the base's 12.4 mA, so the outline stayed.

Trials (runs 22 to 25)
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change from run 21
     - Minimum density
     - Edges over, tracks
     - Tightest area
     - Placed setup, SS (ps)
   * - 21
     - none
     - 0.600
     - 63, 70
     - 113%, above bank 0 beside bank 1's channel
     - +56.9
   * - 22
     - placement density 0.65
     - 0.600
     - 45, 48
     - 108%, above bank 0
     - +55.3
   * - 23
     - density 0.65, row 8.64 um off the south edge
     - 0.612
     - 3, 3
     - 101%, under bank 1
     - +55.2
   * - 24
     - density 0.65, 8 um descriptor channels
     - 0.641
     - 2, 2
     - 105%, above bank 1's channel
     - +65.8
   * - 25
     - density 0.65, row 8.64 um up, 6.5 um channels
     - 0.632
     - 90, 91
     - 112%, under bank 1
     - +60.9

Minimum density is the placer's cell area over its free row area, and the
placed setup slack is at 1,176.5 ps. A lower density alone spread the hot
spot only a little. A lifted row opens the channels at both ends, but the
band under it then carries the escape, and with 6.5 um channels it became
the new hot spot, so that change was not robust. Wider descriptor channels
gave the turning wires room at the mouth and kept the lane tiles as they
were. Run 24's worst placed setup path at SS runs in lane 1's token pipeline (``c_kind`` to
``w_word``, +65.8 ps), and its worst hold path at FF into descriptor bank 0's write data
(+11.0 ps). Run 24 went on through detailed routing with no violation, and
sign-off's ``slack`` and ``electrical`` checks passed on it (setup +96.4 ps
at 1,219.5 ps, hold +12.7 ps). The derivative takes run 24's settings:
8 um descriptor channels, 5 um lane channels, density 0.65.

Run 24's placed design uses 7,720 um2 of the 12,043 um2 of free rows, so
0.65 is the lowest density setting above the placer's minimum. The drop
on its placed grid reads 2.20% on VDD and 2.21% on VSS (descriptor row
1.09% and 1.06%).

Not run: detailed routing of runs 21, 22, 23 and 25.
