850 MHz ECO, round 1
=====================

Round 1 (``eco/round1.tcl``) ran on a copy of the routed base that ``make signoff`` built from
a clean checkout at commit ``0fcc853``: the frozen netlist of 50,128 synthesized cells, the
clock tree of run 9, and signals routed from M2 up. It extracted parasitics from the routed
layout, read ``constraints/func.sdc`` at 1,176.5 ps with ``scan_en`` held low, and timed every
``clk`` path for setup at SS and for hold at FF and SS. Repair could only resize cells, swap
Vt and add data-path buffers, with the clock nets, their cells, every flop and the SRAMs held
as they are.

.. code-block:: text

   clk period 1176.5 ps
   before setup SS  worst    40.9 ps, 0 failing endpoints
   before hold FF   worst    11.5 ps, 0 failing endpoints
   before hold SS   worst    31.5 ps, 0 failing endpoints
   after  setup SS  worst    40.9 ps, 0 failing endpoints
   after  hold FF   worst    11.5 ps, 0 failing endpoints
   after  hold SS   worst    31.5 ps, 0 failing endpoints
   edits 0: 0 buffers added, 0 cells resized, 0 Vt swaps, 0 cells removed, 0 start cells moved, 0 nets rerouted
   SLVT 0 of 58393 cells (0.00%)

No ``clk`` path fails at 1,176.5 ps, so setup repair found nothing to do, and no hold path
came within the round's 1 ps margin. The round made no edit, so its database equals the
base's in every cell, wire and fill shape, and the GDS is merged again from it. The round's
own extraction reads the worst hold path at FF 1.9 ps better than sign-off does (11.5
against 9.6 ps); with a 1 ps repair margin that difference does not matter while sign-off's
hold stays positive.

Checks on the round
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - cells touched (``make eco-cells``), at most 3%
     - 0 of 58,393 standard cells (0.00%)
   * - equivalence with the frozen netlist (``make eco-equiv``), ``scan_en`` low
     - equivalent, register by register
   * - SLVT share, at most 25%
     - 0%

Two scratch rounds on an earlier base layout, with the period cut to 1,120 and 1,060 ps,
exercised the edit path: 13 and 295 edits, both proved equivalent to the base. They showed
that the incremental detailed route rewires many nets that no edit touched (14,854 for 13
edits), so a round that does edit must have its clock skew and insertion delay measured
again. Those rounds are not part of the revision.
