Sign-off of both revisions and release 1.0
==========================================

The netlist was frozen with the clock tree of run 9 (``runs/clock_tree.rst``). Two faults
then showed in whole sign-off runs of the base and were mended in the layout scripts before
the final build. ``make signoff`` then built and signed off both revisions from a clean
checkout (run 10 for the base, run 11 for the 850 MHz revision), and the release runs
repeated the command on both configurations with the release bars (run 12).

Before the final build
----------------------

The first whole sign-off of the base with run 9's tree failed only ``drc``, on a rule that
stock blocks never break.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1156 s
           fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the
           direction perpendicular to the M1 length' at (190.92, 105.16) in siljan_txs,
           (44.65, 86.53) in siljan_txs; stock blocks have none

Both markers sit on a 36 nm jog of router wire on M1 between two VIA12 cuts, over a cell
pin whose V0 cut lies under it. The merged M1 is then wider than the cut. The flow routed
signals from M1, where the platform's own setting starts at M2, and the layout held 20,333
such M1 segments. Signals now route on M2 to M7 (``flow/config.mk``, commit ``8e4bfb3``), and
the ECO round uses the same layers. The rebuilt layout has no router wire on M1, and the
floorplan check now accepts any signal range within M1 to M7, which is what the
specification bounds.

The next whole run on that layout failed only ``electrical``.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 437 s
           fail slew/func/SS: 4 pins over; worst _056347_/A 0.3416 ns (at most 0.32), _056348_/A2 0.3415 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst _056347_/A 0.3416 ns (at most 0.32), _056348_/A2 0.3415 ns (at most 0.32)

All four pins are on the net of ``port_buffer_3``, the BUFx2 that the flow puts back at
``scan_mode`` after placement repair has removed the port's own buffer. Its loads are the
reset bypass gates near the west edge and the centre, up to 170 um of wire from the pin on
the south edge. The repair after global route saw the net under its 20% slew margin, and
nothing after it looked again. The buffers put back at ports are now BUFx4f cells
(``flow/port_buffers.tcl``, commit ``cc01c85``). ``--only electrical,slack`` on the rebuilt
layout passed both checks (13 of 13 and 36 of 36 items).

With these two changes setup at 1,176.5 ps reads +55.4 ps (run 9: +53.7 ps), and hold at FF
fell from +12.8 to +9.6 ps. The worst hold path is
now ``scan_in[3]`` into a scan input of the lane 3 token pipeline, a shift path that the
``func`` mode times at 40% of the chain's clock.

Run 10 and run 11: make signoff from a clean checkout
-----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``0fcc853`` with an
empty build folder and a new home folder, in 64 minutes on 8 cores, and exited 0. It
synthesized the frozen RTL, built the base to GDS, ran the ECO round on a copy of it
(``runs/eco850_round1.rst``), then the whole sign-off and the own scripts of each revision.
The recorded figures are those of ``runs/signoff.csv`` at commit ``17e32ce``; with
``--record`` the ``record`` check itself is not applicable, and the release runs below
judge it. The rebuilt base DEF equals the one built in the working tree apart from its date
line.

.. code-block:: text

   SIGNOFF PASS siljan_txs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's sign-off adds ``frozen`` (0 changes in logic, clock tree, pins, outline and
placement against the routed base) and the goal ``period_ns`` of at most 1.1765 ns.

.. list-table:: main figures, sign-off
   :header-rows: 1

   * - Figure
     - Base
     - 850 MHz revision
   * - period of ``clk``
     - 1.2195 ns
     - 1.1765 ns
   * - setup slack, ``func``, SS / TT / FF
     - +89.1 / +231.3 / +310.0 ps
     - +55.4 / +209.8 / +288.5 ps
   * - worst setup path at SS
     - ``gnt_ready[3]`` to a grant entry's clock gate enable
     - ``g_lane[1].u_token.d_forward`` to ``c_word[37]`` in the lane 1 token pipeline
   * - hold slack, FF / SS
     - +9.6 / +28.4 ps
     - +9.6 / +28.4 ps
   * - shift setup, SS
     - +4,964 ps
     - +4,964 ps
   * - power on the workload, TT
     - 104.2 mW
     - 105.7 mW
   * - static drop, VSS / VDD
     - 1.90% / 2.01%
     - 1.92% / 2.04%
   * - clock latency, sign-off's mean at SS; skew; port skew
     - 304 ps; 31 ps; 19 ps
     - the same
   * - cells, synthesized / placed
     - 50,128 / 58,393
     - the same
   * - mutants, all / control
     - 30 of 30 / 20 of 20
     - the same
   * - coverage, lines / branches
     - 99.2% / 99.3%
     - the same
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0

.. list-table:: own scripts of make signoff
   :header-rows: 1

   * - Script
     - Base
     - 850 MHz revision
   * - ``check_utilization.py``
     - 55.9% (7,949 um2 of cells, 9,831 um2 of SRAMs, 31,783 um2 of core)
     - the same
   * - ``check_slvt.py``
     - 0.0% (7,224 LVT, 51,169 RVT)
     - the same
   * - ``check_floorplan.py``
     - passed
     - passed
   * - ``clock_tree.tcl``, SS / TT / FF
     - insertion 327.9 / 248.6 / 203.1 ps, skew 62.8 / 46.9 / 38.5 ps
     - the same
   * - ``check_scan.py`` and the shift simulation
     - 8 chains, 8,896 flops, 0 wrong bits
     - the same
   * - equivalence with the RTL
     - equivalent
     - equivalent
   * - four-state reset check, RTL and netlist, both sequences
     - no unknown output
     - no unknown output
   * - ``cells_touched.py``
     -
     - 0 of 58,393 (0.00%)
   * - equivalence of round 1 with the frozen netlist
     -
     - equivalent, register by register

Run 12: release
---------------

Both configurations were then run with ``signoff run -j 8 --release`` on the same clean
checkout, brought to commit ``17e32ce``, which adds only the recorded figures and records
to ``0fcc853``, so the layouts are those of runs 10 and 11. Each run took about 30 minutes.

.. code-block:: text

   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 315 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       32 of 32 items passed, 0 s
   SIGNOFF PASS siljan_txs-eco850: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure lay within the record's 2%, and nothing was open: ``signoff/pending`` is
empty. This is release 1.0 of both revisions.

``make views`` and ``make views REVISION=eco850`` on the same checkout built and checked
the hand-off views of both revisions (Siljan-TXS integration notes, section Hand-off views).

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
