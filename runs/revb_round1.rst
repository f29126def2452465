Revision B, functional round 1
==============================

Round 1 of revision B (``eco/revb_round1.tcl``) ran on make's copy of the routed base, the
database that ``make`` rebuilds from the frozen RTL (rtl/ with ``eco/revb.patch`` applied in
reverse). That DEF equals release 1.1's base apart from its date line, by the hash in
``runs/base_def.sha256``. The round read parasitics that the open extractor takes from the
base's DEF, which equal sign-off's own, and ``constraints/func.sdc`` with ``scan_en`` held
low. The figures below are those of run 19 (``make signoff`` from a clean checkout at
``4775f76``).

Points
------

The equivalence tool compared the frozen netlist with revision B's own synthesis, register
by register, in one sweep that decides every point. Eleven points differ and no point is left
open, and they are the points that ``eco/revb_points.txt`` names:

.. list-table::
   :header-rows: 1

   * - Registers
     - What changes in their next state
   * - ``u_credit.enabled[0]`` to ``[3]``
     - a write with bit 30 high clears the enable; one with bit 30 low sets it
   * - ``u_sched.link_ok[0]`` to ``[3]``
     - the credit masks take the enable's next state, not ``enabled | load``
   * - ``u_regs.response_data[0]`` and ``[1]``
     - ``ID`` reads 0x5458_0002
   * - ``u_regs.response_data[29]``
     - IDLE on a read of ``LINK_CREDIT[k]``

Every other register and output is proved equal. The same sweep between the base's layout
netlist and the round's finds the same eleven points, and sign-off's ``equiv`` proves the
round's netlist equal to revision B's synthesis.

Cells and nets
--------------

In the base, each enable flop takes NOR(reset, off), where off is an AND of the enable's
inverted output and the link's inverted load, and the credit masks take off too. Revision B's
off is ``load ? disable : !enabled``, one AO21 behind that AND. For link 3 synthesis merged
the AND into its three loads (the flop's next state and two mask gates), so an AO22 forms the
new off and takes both inputs of the pair in each of them. The read response's flops take
OAI21(output, update, not value): bit 0 drops the ``ID``'s 1 by an AO21 on its not value, and
bit 1 takes it by an AND with NAND(read, ``ID`` address). IDLE is
NAND(enable's inverted output, the output register's empty) for each link, selected by the
links' credit address decodes in two OAI22 and ORed into bit 29 by an AO221.

.. list-table::
   :header-rows: 1

   * - Cells
     - Kind
     - Function
   * - ``eco_link_disable``
     - INVx1
     - bit 30 of the request data, from its flop's inverted output
   * - ``eco_link_off_0`` to ``_2``, ``eco_link_off_3``
     - AO21x2, AO22x2
     - the enable's inverted next state, to its flop and the credit masks
   * - ``eco_id_bit0``, ``eco_id_read``, ``eco_id_bit1``
     - AO21x1, NAND2x1, AND2x2
     - ``ID`` bits 0 and 1
   * - ``eco_idle_valid_0``, ``_1``
     - INVx3
     - the output register's empty, behind the inverter that buffers its valid
   * - ``eco_idle_0`` to ``_3``
     - NAND2x1
     - the link enabled or holding a grant
   * - ``eco_idle_01``, ``eco_idle_23``, ``eco_idle_bit29``
     - OAI22x1, OAI22x1, AO221x1
     - IDLE of the link that the read addresses, into response bit 29

The round found every net by query: from the register names, the shape of the gates that
drive their data inputs, the inverters that already exist on a load decode or an output, and
the AND tree over the address flops' inverted outputs that decodes ``request_address[11:2]``
= 0. It found an inverter on each link's load and a read qualifier already in the netlist, so
it added none of those. Links 2 and 3 have a buffer on the output register's inverted valid,
which serves as their empty; links 0 and 1 have an inverter, and the round adds an INVx3
behind it.

Seventeen cells were added and no start cell was moved, resized or removed: 17 of 58,393
standard cells touched (0.03%), by ``scripts/cells_touched.py``. Each new cell sits beside
the driver of its latest input and then on the nearest site clear of other nets' M2 wires and
V1 and V2 vias. The 43 nets of new and reconnected pins lost their wires and were routed in a
session that held every other net as special wiring, with no violation, and their wiring was
spliced into the round's DEF. Sign-off's ``frozen`` check counts 43 rerouted nets, all of them
touched (``scripts/rerouted_nets.py``), and finds the clock tree, pins, outline and placement
unchanged.

Timing
------

The round timed its start and result on parasitics extracted from their DEFs, at the base's
period and at the 900 MHz grade's.

.. code-block:: text

   before at clk period 1219.5 ps
   before setup SS  worst    89.2 ps, 0 failing endpoints
   before setup FF  worst   310.9 ps, 0 failing endpoints
   before hold FF   worst    10.6 ps, 0 failing endpoints
   before hold SS   worst    28.4 ps, 0 failing endpoints
   before link mask worst   110.1 ps at SS (u_sched.link_ok)
   after at clk period 1219.5 ps
   after  setup SS  worst    89.6 ps, 0 failing endpoints
   after  setup FF  worst   311.0 ps, 0 failing endpoints
   after  hold FF   worst    10.6 ps, 0 failing endpoints
   after  hold SS   worst    28.4 ps, 0 failing endpoints
   after  link mask worst   110.3 ps at SS (u_sched.link_ok)
   before at clk period 1111.1 ps
   before setup SS  worst   -10.5 ps, 17 failing endpoints
   before setup FF  worst   256.7 ps, 0 failing endpoints
   before link mask worst     1.7 ps at SS (u_sched.link_ok)
   after at clk period 1111.1 ps
   after  setup SS  worst   -10.5 ps, 17 failing endpoints
   after  setup FF  worst   256.8 ps, 0 failing endpoints
   after  link mask worst     1.9 ps at SS (u_sched.link_ok)

The link credit mask keeps its slack at 1,111.1 ps (+1.7 ps before, +1.9 ps after), which
``scripts/link_mask_kept.py`` holds in the round. Its worst path starts at
``u_credit.returned[2]`` and runs through the counter's update to ``u_sched.link_ok[3]``; the
enable term joins near its end and is not on it. The 17 endpoints that fail at 1,111.1 ps
are the lane 1 token pipeline's, as on the base, and are the 900 MHz grade's to mend.

The round's first layout placed each new cell at the middle of its pins. The enable flops'
and the output registers' outputs then carried up to 70 um of new wire, and at 1,111.1 ps
the link mask read -46.9 ps and the enqueue handles -74.1 ps (Siljan-TXS design review,
case 12). Placing the cells beside their drivers and tapping the output registers behind
their buffers removed both. Sign-off's slew check then read 0.332 ns against 0.32 ns at the
inputs fed by the two new inverters, which were x1, and the inverters are now x3.
