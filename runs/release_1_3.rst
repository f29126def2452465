Sign-off of the compact derivative and release 1.3
==================================================

Release 1.3 adds the compact derivative, revision B in a 207.36 x 129.60 um outline, signed
off at 820 and 850 MHz from one routed layout (``runs/compact_floorplan.rst``,
``runs/compact_layout.rst``), to release 1.2's three grades of revision B, which are
unchanged. ``make signoff`` built and signed off all five configurations from a clean
checkout (run 27), and the release runs repeated the command on each configuration with the
release bars (run 28).

Run 27: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=10`` ran on a fresh clone of commit
``3ac28f5`` with an empty build folder, in 143 minutes, and exited 0. It built the base from
the frozen RTL to GDS and held its DEF to release 1.1's hash, derived revision B's points, ran
the functional round and the grades' rounds, and signed off each grade with its own scripts,
as in release 1.2. It then built the compact derivative in ``build/compact`` from rtl/, whose
DEF equals run 26's byte for byte, signed it off at both periods and ran the own scripts on
its layout.

.. code-block:: text

   base DEF without its date line: sha256 dc4bc236b532544e8ecfa0f2c160b3347a1060164cc97fee75c4ff17f07650f5
   11 points differ, 11 named by eco/revb_points.txt
   link credit mask at 1111.1 ps: 1.7 ps before, 1.9 ps after
   SIGNOFF PASS siljan_txs-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Revision B's recorded figures came out equal to release 1.2's, so ``runs/signoff.csv``
changed only by the derivative's 60 rows (commit ``1137b75``). The derivative's
configurations have no ``[frozen]`` table, since its one layout is not an ECO of another.

.. list-table:: the compact derivative, sign-off and own scripts (run 27)
   :header-rows: 1

   * - Figure
     - 820 MHz
     - 850 MHz
   * - period of ``clk``
     - 1.2195 ns
     - 1.1765 ns
   * - setup slack, ``func``, SS / TT / FF
     - +96.4 / +243.5 / +323.8 ps
     - +67.1 / +222.0 / +302.3 ps
   * - hold slack, FF / SS
     - +12.7 / +30.9 ps
     - +12.7 / +30.9 ps
   * - power on the workload, TT, and static drop
     - 104.3 mW, 1.95%
     - 105.7 mW, 1.97%
   * - die, utilization
     - 26,874 um2, 66.4% (63.8% at the start)
     - the same layout
   * - skew and insertion delay, SS / TT / FF
     - 57.2 / 40.4 / 33.9 ps and 289.8 / 219.5 / 179.6 ps
     - the same layout
   * - scan flush, eight chains
     - 0 wrong bits
     - the same layout
   * - equivalence of the routed netlist with rtl/, four-state reset check
     - EQUIVALENT; pass on the RTL and the netlist
     - the same layout
   * - SLVT cells
     - 0
     - 0

Run 28: release runs
--------------------

After ``runs/signoff.csv`` was committed (``1137b75``), ``signoff run --release`` ran on each
configuration in the checkout of run 27 at that commit, one after another on 14 threads, each
with its own ``--out``. The release bars leave nothing open, and the ``record`` check compares
every recorded figure with the run.

.. code-block:: text

   PASS  record       32 of 32 items passed
   SIGNOFF PASS siljan_txs-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs-revb-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs-revb-eco900: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS siljan_txs_compact-850: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five runs took 21, 22, 22, 19 and 17 minutes. ``signoff/pending`` is empty.

Not checked
-----------

Sign-off's DRC ran its deck on 69 of revision B's 345 windows and on 55 of the compact
derivative's 273, and the kit has no LVS deck and no antenna rules. The SRAMs' timing, power and drop rest on their typical-only views and the
stated macro powers, so those figures are estimates. The continuous integration run at
``3ac28f5`` took 23.8 minutes with a sign-off run beside it, about 4 minutes over the
20-minute aim.
