Sign-off of revision B and release 1.2
======================================

Release 1.2 ships revision B, the link disable, in three grades: 820 MHz, and 850 and
900 MHz made by timing ECOs. Revision B is a functional ECO on the routed base of release
1.1 (``runs/revb_round1.rst``), and its grades' rounds are recorded in
``runs/revb_grades.rst``. ``make signoff`` built and signed off the three grades from a clean
checkout, at the third attempt (runs 17 to 19), and the release runs repeated the command on
the three configurations with the release bars (run 20).

Runs 17 and 18
--------------

Run 17, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``88be3c9``, rebuilt
the base, held its DEF to release 1.1's hash and revision B's points to its list, and gave
SIGNOFF PASS for the 820 MHz grade. The 850 MHz grade failed ``grid``: 137,244 supply pins of
fillers were on no net. Its round takes the fill out and places it again, and ties the new
fillers by the database's global connection rules, but revision B's database had been read
back from its spliced DEF, which carries no such rules. The rounds now add the supply's rules
to the database that they read from a DEF (``eco/round_finish.tcl``, commit ``57b8388``).

Run 18, on a clean checkout of ``57b8388``, passed the 820 MHz grade again. At 850 MHz
sign-off's ``frozen`` check refused the grade's DEF as the final layout itself: the round
made no edit, and its DEF, written from the database, was byte for byte revision B's. The
splice now heads the DEF that it writes with a line that says so (commit ``4775f76``), so the
two differ in that line alone, as release 1.1's base and 850 MHz DEFs did in their first
line. Both runs were stopped at their failure.

Run 19: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``4775f76`` with an
empty build folder, in 94 minutes on 8 cores, and exited 0. It synthesized the frozen RTL and
built the base to GDS, whose DEF matched release 1.1's hash, derived revision B's eleven
points from the frozen netlist and revision B's synthesis, ran the functional round and the
grades' rounds, then the whole sign-off and the own scripts of each grade. The recorded
figures are those of ``runs/signoff.csv`` at the release commit; with ``--record`` the
``record`` check itself is not applicable, and the release runs below judge it.

.. code-block:: text

   base DEF without its date line: sha256 dc4bc236b532544e8ecfa0f2c160b3347a1060164cc97fee75c4ff17f07650f5
   11 points differ, 11 named by eco/revb_points.txt
   link credit mask at 1111.1 ps: 1.7 ps before, 1.9 ps after
   SIGNOFF PASS siljan_txs-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each grade's sign-off has ``frozen`` against its round's start: for the 820 MHz grade the
routed base, where the clock tree, pins, outline and placement are unchanged, 17 cells were
added and 43 nets rerouted; for the 850 MHz grade revision B's layout, with no change; for
the 900 MHz grade revision B's layout, where the logic, clock tree, pins, outline and
placement are unchanged, 10 cells resized (sign-off counts a Vt swap as a resize) and no net
rerouted. The faster grades' goals hold ``period_ns`` at 1.1765 and 1.1111 ns at most.

.. list-table:: main figures, sign-off
   :header-rows: 1

   * - Figure
     - 820 MHz grade
     - 850 MHz grade
     - 900 MHz grade
   * - period of ``clk``
     - 1.2195 ns
     - 1.1765 ns
     - 1.1111 ns
   * - setup slack, ``func``, SS / TT / FF
     - +89.6 / +231.3 / +311.0 ps
     - +55.4 / +209.8 / +289.5 ps
     - +6.3 / +177.1 / +256.8 ps
   * - hold slack, FF / SS
     - +10.7 / +28.5 ps
     - +10.7 / +28.5 ps
     - +10.7 / +28.5 ps
   * - shift setup, SS
     - +4,964 ps
     - +4,964 ps
     - +4,964 ps
   * - power on the workload, TT
     - 104.2 mW
     - 105.7 mW
     - 107.9 mW
   * - static drop, worst rail
     - 2.01%
     - 2.04%
     - 2.08%
   * - clock latency, sign-off's mean at SS; skew; port skew
     - 304 ps; 31 ps; 19 ps
     - the same
     - the same
   * - cells, synthesized / placed
     - 50,111 / 58,410
     - the same
     - the same
   * - cells added, resized, moved; nets rerouted, against the round's start
     - 17, 0, 0; 43
     - 0, 0, 0; 0
     - 0, 10, 0; 0
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - the same
     - the same
   * - coverage, lines / branches
     - 99.2% / 99.4%
     - the same
     - the same
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0

.. list-table:: own scripts of make signoff
   :header-rows: 1

   * - Script
     - 820 MHz grade
     - 850 MHz grade
     - 900 MHz grade
   * - ``check_utilization.py``
     - 55.9% (7,950 um2 of cells, 9,831 um2 of SRAMs, 31,783 um2 of core)
     - the same
     - the same
   * - ``check_slvt.py``
     - 0.0% (7,224 LVT, 51,186 RVT)
     - the same
     - 0.0% (7,224 LVT, 51,181 RVT, 5 SLVT)
   * - ``check_floorplan.py``
     - passed
     - passed
     - passed
   * - ``clock_tree.tcl``, SS / TT / FF
     - insertion 330.6 / 251.3 / 205.7 ps, skew 62.1 / 48.5 / 40.1 ps
     - the same
     - the same
   * - ``check_scan.py`` and the shift simulation
     - 8 chains, 8,896 flops, 0 wrong bits
     - the same
     - the same
   * - equivalence with the RTL
     - equivalent
     - equivalent
     - equivalent
   * - four-state reset check, RTL and netlist, both sequences
     - no unknown output
     - no unknown output
     - no unknown output
   * - ``cells_touched.py``, against the base
     - 17 of 58,393 (0.03%)
     - 17 of 58,393 (0.03%)
     - 27 of 58,393 (0.05%)
   * - the rounds' proofs
     - 11 points differ from the base's netlist, those named
     - round 1 equal to revision B's, register by register
     - round 1 equal to revision B's, register by register
   * - ``rerouted_nets.py``
     - 43 rerouted, 43 touched
     -
     - 0 rerouted, 0 touched

Run 20: release
---------------

The three configurations were then run with ``signoff run -j 14 --release`` on the same
clean checkout, brought to commit ``7be6c2a``, which adds only the recorded figures, records
and notes to ``4775f76``, so the layouts are those of run 19. The runs took 21, 22 and
21 minutes.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 298 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 339 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-revb-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 326 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-revb-eco900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lay within the record's 2%, and nothing was open: ``signoff/pending`` is
empty. This is release 1.2, revision B in three grades.

``make views REVISION=revb``, ``revb-eco850`` and ``revb-eco900`` built and checked the
grades' hand-off views on the working tree at ``4775f76``, whose layouts equal run 19's
(Siljan-TXS integration notes, section Hand-off views).

What was not checked
--------------------

- The DRC deck ran on 69 of the die's 345 windows in each run; the other windows were not
  checked. Markers in 13 rules that stock blocks break too were not judged.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to
  the cells' pins and ports instead.
- The SRAMs have a typical Liberty view only, so their paths' timing, the power and the
  static drop are estimates.
- ``make test-bench-masks`` ran on the working tree at ``57b8388``, not in these runs.
