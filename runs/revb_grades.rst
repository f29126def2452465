Revision B's 850 and 900 MHz grades
====================================

Each grade's round 1 ran on make's copy of revision B's routed layout, the result of the
functional round (``runs/revb_round1.rst``), with the scripts of release 1.1's grades: the
850 MHz round (``eco/round1.tcl``) on the router's own parasitics, the 900 MHz round
(``eco/eco900_round1.tcl``) on parasitics that the open extractor takes from the DEF, equal
to sign-off's. Both may only swap Vt, resize cells and add data-path buffers, and both hold
the clock tree, every flop and the SRAMs. The figures are those of run 19 (``make signoff``
from a clean checkout at ``4775f76``).

850 MHz
-------

No ``clk`` path fails at 1,176.5 ps on revision B's layout, so the round made no edit. Its
DEF equals revision B's apart from the first line, which in revision B's says that the
wiring of its touched nets was spliced in. Sign-off's ``frozen`` check refuses to compare a
layout with a byte-for-byte copy of itself, and run 18 ended there, before the splice wrote
that line.

.. code-block:: text

   clk period 1176.5 ps
   before setup SS  worst    38.3 ps, 0 failing endpoints
   before hold FF   worst    10.6 ps, 0 failing endpoints
   before hold SS   worst    30.0 ps, 0 failing endpoints
   after  setup SS  worst    40.8 ps, 0 failing endpoints
   after  hold FF   worst    11.4 ps, 0 failing endpoints
   after  hold SS   worst    31.4 ps, 0 failing endpoints
   edits 0: 0 buffers added, 0 cells resized, 0 Vt swaps, 0 cells removed, 0 start cells moved, 0 nets rerouted

900 MHz
-------

The round read the paths again first. Revision B's layout fails at 1,111.1 ps by -10.5 ps at
SS, on the same 17 endpoints as the base: bits of ``c_word`` in the lane 1 token pipeline,
all from ``d_forward``. The scheduler's link credit mask, whose enable term revision B
changes, is at +1.9 ps, against +1.7 ps on the base. Its worst path still runs from
``u_credit.returned`` through the counter's update, and the enable term is not on it.

.. code-block:: text

   before setup SS  worst   -10.5 ps, 17 failing endpoints
   before setup FF  worst   256.8 ps, 0 failing endpoints
   before hold FF   worst    10.6 ps, 0 failing endpoints
   before hold SS   worst    28.4 ps, 0 failing endpoints
   before link mask worst     1.9 ps at SS (u_sched.link_ok)
   before unit g_lane[1].u_token        worst   -10.5 ps, 45 endpoints within 60 ps
   before unit g_lane[0].u_token        worst     1.6 ps, 46 endpoints within 60 ps
   before unit g_lane[3].u_token        worst     1.6 ps, 40 endpoints within 60 ps
   before unit u_sched                  worst     1.9 ps, 4 endpoints within 60 ps
   before unit u_elig                   worst    23.8 ps, 3 endpoints within 60 ps

The round swapped Vt alone, aiming at 5 ps of setup slack, and made the same ten swaps as
release 1.1's 900 MHz round: five LVT cells to SLVT and five RVT cells to LVT, in the
``d_forward`` trees and bucket updates of the token pipelines and one inverter on the path
into the link credit mask. No hold path lost slack, so no hold buffer was added, and no cell
moved and no net was routed.

.. code-block:: text

   after  setup SS  worst     6.3 ps, 0 failing endpoints
   after  setup FF  worst   256.8 ps, 0 failing endpoints
   after  hold FF   worst    10.6 ps, 0 failing endpoints
   after  hold SS   worst    28.4 ps, 0 failing endpoints
   after  link mask worst     6.3 ps at SS (u_sched.link_ok)
   edits 10: 0 buffers added, 0 cells resized, 10 Vt swaps, 0 cells removed, 0 start cells moved, 0 nets to route
   SLVT 5 of 58410 cells (0.01%)

With the functional round, 27 of the base's 58,393 standard cells are touched (0.05%): 17
added and 10 swapped. Each round's netlist was proved equal to revision B's, register by
register with ``scan_en`` low. After the round the link credit mask is nearest to failing at
+6.3 ps, then the lane 1 token pipeline at +7.3 ps.
