Release 1.4
===========

Release 1.4 ships the compact derivative built again with the hold recovery (Siljan-TXS
plan, section Hold recovery; ``runs/compact_hold.rst``) beside release 1.2's three grades of
revision B, which are unchanged. ``make signoff`` built and signed off all five
configurations from a clean checkout (run 34), and the release runs repeated the sign-off of
each configuration with the release bars on those layouts (run 35).

Run 34: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on a clean checkout of ``5c94dec`` with an
empty build folder, in 148 minutes, exit 0 (``runs/compact_hold.rst``, section Run 34). The
base's DEF without its date line hashed to release 1.1's (``dc4bc236...``), revision B's
points were the eleven that ``eco/revb_points.txt`` names, each of the five configurations
gave **SIGNOFF PASS** and every own script passed on the four layouts. The derivative's DEF
equals run 33's byte for byte, so its figures are run 33's. Revision B's recorded figures came
out equal to release 1.3's, so ``runs/signoff.csv`` changed only in the derivative's rows
(commit ``493870c``).

Run 35: release runs
--------------------

``signoff run --release -j 14`` ran on each configuration, one after another, each with its
own ``--out``, in the checkout of run 34 with its build folder, brought to commit
``7e21a50``. That commit holds run 34's record; against ``5c94dec`` it changes only the
documents, the record and the Makefile's ``test`` rule, which sign-off does not read. The
release bars leave nothing open, and the ``record`` check compares every recorded figure
with the run. Lines of the five logs:

.. code-block:: text

   PASS  record       32 of 32 items passed
   SIGNOFF PASS siljan_txs-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs-revb-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs-revb-eco900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs_compact-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` line stood in each of the five logs. The five runs took 23, 25, 28, 19 and
20 minutes on fourteen threads. ``signoff/pending`` is empty. The derivative's
configurations have no ``[frozen]`` table, since its one layout is not an ECO of another.

Figures of the release
----------------------

Revision B's three grades keep release 1.2's figures (``runs/revb_grades.rst``). The compact
derivative's, from run 33 and equal in run 34:

.. list-table:: the compact derivative in release 1.4 (runs 33 and 34)
   :header-rows: 1

   * - Figure
     - 820 MHz
     - 850 MHz
   * - period of ``clk``
     - 1.2195 ns
     - 1.1765 ns
   * - setup slack, ``func``, SS / TT / FF
     - +78.7 / +230 / +311 ps
     - +50.5 / +208 / +290 ps
   * - hold slack, FF / SS
     - +9.1 / +28.3 ps
     - +9.1 / +28.3 ps
   * - hold cells
     - 778 of 57.6 um2 (release 1.3: 3,516 of 283.2 um2)
     - the same layout
   * - cell area (sign-off's ``cell_area_um2``)
     - 7,741.4 um2 (release 1.3: 7,954.1 um2)
     - the same layout
   * - power on the workload, TT, and static drop
     - 104.169 mW, 1.94%
     - 105.615 mW, 1.97%
   * - skew and insertion delay, SS / TT / FF
     - 56.3 / 39.5 / 33.3 ps and 289.4 / 219.1 / 179.3 ps
     - the same layout
   * - scan flush, eight chains
     - 0 wrong bits
     - the same layout
   * - equivalence of the routed netlist with rtl/, four-state reset check
     - proved; pass on the RTL and the netlist
     - the same layout
   * - SLVT cells
     - 0
     - 0

Not checked
-----------

Sign-off's DRC ran its deck on 69 of revision B's 345 windows and on 55 of the compact
derivative's 273, and the kit has no LVS deck and no antenna rules. The SRAMs' timing, power
and drop rest on their typical-only views and the stated macro powers, so those figures are
estimates. The open items of the README's Status stand for this release.
