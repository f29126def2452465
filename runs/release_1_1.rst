Sign-off of three revisions and release 1.1
===========================================

Release 1.1 adds the 900 MHz revision to the base and the 850 MHz revision of release 1.0.
Its ECO round 1 is recorded in ``runs/eco900_round1.rst``. ``make signoff`` then built and
signed off all three revisions from a clean checkout (run 14), and the release runs
repeated the command on the three configurations with the release bars (run 15).

Run 14: make signoff from a clean checkout
------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``2f6af70`` with an
empty build folder, in 78 minutes on 8 cores, and exited 0. It synthesized the
frozen RTL, built the base to GDS, ran the round of each revision on its own copy of the
base, then the whole sign-off and the own scripts of each revision, and last the ECO
routing trial. The recorded figures are those of ``runs/signoff.csv`` at commit
``3b43e16``; with ``--record`` the ``record`` check itself is not applicable, and the
release runs below judge it. The base's and the 850 MHz revision's DEFs equal release 1.0's
byte for byte, and the 900 MHz revision's equals the one of run 13.

.. code-block:: text

   SIGNOFF PASS siljan_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-eco900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The 900 MHz revision's sign-off adds ``frozen`` against the routed base (0 changes in logic,
clock tree, pins, outline and placement, 10 cells resized, 0 nets rerouted) and the goal
``period_ns`` of at most 1.1111 ns. Sign-off counts a Vt swap as a resize.

.. list-table:: main figures, sign-off
   :header-rows: 1

   * - Figure
     - Base
     - 850 MHz revision
     - 900 MHz revision
   * - period of ``clk``
     - 1.2195 ns
     - 1.1765 ns
     - 1.1111 ns
   * - setup slack, ``func``, SS / TT / FF
     - +89.1 / +231.3 / +310.0 ps
     - +55.4 / +209.8 / +288.5 ps
     - +6.1 / +177.1 / +255.8 ps
   * - worst setup path at SS
     - ``gnt_ready[3]`` to a grant entry's clock gate enable
     - ``g_lane[1].u_token.d_forward`` to ``c_word[37]`` in the lane 1 token pipeline
     - ``u_credit.returned[2]`` to the scheduler's ``link_ok`` mask
   * - hold slack, FF / SS
     - +9.6 / +28.4 ps
     - +9.6 / +28.4 ps
     - +9.6 / +28.4 ps
   * - shift setup, SS
     - +4,964 ps
     - +4,964 ps
     - +4,964 ps
   * - power on the workload, TT
     - 104.2 mW
     - 105.7 mW
     - 107.9 mW
   * - static drop, VSS / VDD
     - 1.90% / 2.01%
     - 1.92% / 2.04%
     - 1.94% / 2.08%
   * - clock latency, sign-off's mean at SS; skew; port skew
     - 304 ps; 31 ps; 19 ps
     - the same
     - the same
   * - cells, synthesized / placed
     - 50,128 / 58,393
     - the same
     - the same
   * - cells resized, moved; nets rerouted, against the base
     -
     - 0, 0; 0
     - 10, 0; 0
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - the same
     - 30 of 30 / 19 of 20
   * - coverage, lines / branches
     - 99.2% / 99.3%
     - the same
     - the same
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The 900 MHz revision's sign-off draws its own mutants. One of its control draw survives,
lane 2's ``access_write`` stuck at 1 (Siljan-TXS verification), and the draw passes its bar
of 70% at 95%.

.. list-table:: own scripts of make signoff
   :header-rows: 1

   * - Script
     - Base
     - 850 MHz revision
     - 900 MHz revision
   * - ``check_utilization.py``
     - 55.9% (7,949 um2 of cells, 9,831 um2 of SRAMs, 31,783 um2 of core)
     - the same
     - the same
   * - ``check_slvt.py``
     - 0.0% (7,224 LVT, 51,169 RVT)
     - the same
     - 0.0% (7,224 LVT, 51,164 RVT, 5 SLVT)
   * - ``check_floorplan.py``
     - passed
     - passed
     - passed
   * - ``clock_tree.tcl``, SS / TT / FF
     - insertion 330.5 / 251.3 / 205.7 ps, skew 62.1 / 48.5 / 40.1 ps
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
   * - ``cells_touched.py``
     -
     - 0 of 58,393 (0.00%)
     - 10 of 58,393 (0.02%)
   * - equivalence of round 1 with the frozen netlist
     -
     - equivalent, register by register
     - equivalent, register by register
   * - ``rerouted_nets.py``
     -
     -
     - 0 rerouted, 0 touched

The clock check now reads parasitics extracted as sign-off extracts them, in every revision;
release 1.0 read the flow's own extraction, which gave 327.9 / 248.6 / 203.1 ps of
insertion and 62.8 / 46.9 / 38.5 ps of skew on the same layout.

The ECO routing trial
~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco-trial`` ran last. On a copy of the routed base it resized ten
combinational cells to the next drive, added three BUFx2 on data nets, legalized them with
every other cell locked, and wrote the round's patched DEF. The router then routed the 46
touched nets with every other net held, and the splice put their wiring into the DEF.

.. code-block:: text

   13 edits: 3 buffers added, 10 cells resized, 4 start cells moved, 46 nets to route
   spliced 46 touched nets (3125 paths, 0 new vias), 59645 nets held
   PASS  frozen       6 of 6 items passed, 103 s
           note: placement: frozen.except allows 4 changes
   nets rerouted 45, touched 46, other nets rewired at most 0

Sign-off's ``frozen`` check on the spliced layout passed: no change in logic, clock tree,
pins or outline, and four resized cells moved by legalization, which its configuration
names. Of the 46 touched nets 45 were rerouted, and no other net.

Run 15: release
---------------

The three configurations were then run with ``signoff run -j 8 --release`` on the same
clean checkout, brought to commit ``3b43e16``, which adds only the recorded figures,
records and notes to ``2f6af70``, so the layouts are those of run 14. The runs took 21, 22
and 25 minutes.

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 235 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 264 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-eco900: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lay within the record's 2%, and nothing was open: ``signoff/pending`` is
empty. This is release 1.1 of the three revisions.

``make views REVISION=eco900`` built and checked the 900 MHz revision's hand-off views on
the working tree at ``2f6af70``, whose layout equals run 14's; the views of the other two
revisions are release 1.0's (Siljan-TXS integration notes, section Hand-off views).

What was not checked
--------------------

- The DRC deck ran on 69 of the die's 345 windows in each run; the other windows were not
  checked. 45,082 markers in 13 rules that stock blocks break too were not judged.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device. The SRAMs have no layout and were taken as their LEF pins.
- The kit has no antenna rules, so ``antenna`` is not applicable.
- The SRAMs' timing, power and drop rest on their typical-only views and the stated macro
  powers, so those paths and figures are estimates.
- Power comes from the workload run at TT without cell delays, so glitch power is left out.
- Equivalence holds with ``scan_en`` low; scan is checked by the shift simulation of every
  chain, not by a proof.
- The ECO routing trial runs only sign-off's ``frozen`` check, not timing, DRC or the
  router's antenna cure on its layout, which is not a revision.

After the release
-----------------

Commit ``908554b`` moved the trial's placement of new buffers on sites clear of held M2
wires into the rounds' shared steps, so that a 900 MHz round takes it too. ``make eco`` and
``make eco-trial`` at that commit rebuilt the DEFs of both revisions' rounds and of the trial
byte for byte equal to run 14's, so the release figures stand for it.
