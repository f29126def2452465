Compact derivative: hold recovery (runs 29 to 33)
==================================================

The hold recovery builds the compact derivative again with fewer hold cells (Siljan-TXS
plan, section Hold recovery). Run 29 is the baseline, runs 30 and 31 the trials, run 32 the
first layout and run 33 the routed layout with its sign-off. The figures of the derivative in
this job come from these runs, the count, area and chain ends from ``scripts/hold_cells.py``;
release 1.3's figures other than its hold cells and power come from its record
(``runs/compact_layout.rst``, runs 26 to 28). Power and drop rest on the SRAMs' typical-only
Liberty and stated macro powers, so they are estimates.

Baseline (run 29)
-----------------

``make compact-layout`` on a checkout of ``aea52d0``, whose derivative is release 1.3's, on
eight threads in 2 min 52 s, then sign-off's ``power`` check on the layout as
``siljan_txs_compact`` and ``siljan_txs_compact-850`` (``signoff run --only power``). The
count reproduces the figures that the hold recovery starts from, by instance name:

.. code-block:: text

   hold cells in .../6_final.def: 3516, 283.23 um2
     BUFx2_ASAP7_75t_R          2593    189.03 um2
     BUFx4_ASAP7_75t_R           923     94.20 um2
     kind            cells  endpoints
     scan             2478       2062
     macro             565        440
     before_macro      144        140
     port                0          0
     other             329        216
   power in .../siljan_txs_compact/power/instances.tsv: hold cells 0.139 mW of 40.257 mW (0.34%)
   power in .../siljan_txs_compact-850/power/instances.tsv: hold cells 0.142 mW of 41.705 mW (0.34%)

Sign-off's ``power_mw`` read 104.257 mW at 1,219.5 ps and 105.705 mW at 1,176.5 ps, those of
release 1.3. ``runs/compact_hold_baseline.json`` holds these figures (written by the script's
``--json``), and ``make compact-hold`` holds a layout to half of its count and area. The
setup repair's cells that drive scan input nets (named ``rebuffer``) numbered 365.

Trials at global route (runs 30 and 31)
---------------------------------------

Each trial ran the derivative's clock tree and global routing, with its repair, from run 29's
placement, on four threads (trials 5, 11, 12 and 13 on eight, through detailed routing, fill
and the GDS). Trials 1 to 9 ran the base's scan order; trial 10 and later,
``flow/compact/scan_hops.tcl``. The margins in the table are those of register and scan ends;
the SRAM inputs took 15 ps in every trial, and the paths from input ports 15 ps in trials 1 to
11, 30 ps in trial 12 and 22 ps in trial 13. Setup is the worst at SS at 1,176.5 ps on global
routing's parasitics, hold the worst at FF over all timing ends there, and the wire is global
routing's. Overflow is the edges that the global router left over its adjusted capacity;
against the full capacity each trial had none. The cells are counted by the kind of pin that
their chains of hold cells end on.

.. list-table:: trials (runs 30 and 31)
   :header-rows: 1

   * - Trial
     - Repair
     - Hold cells, area
     - Cells by end: scan, SRAM, before SRAM, other
     - Setup, hold (ps)
     - Overflow, wire
   * - run 29
     - release 1.3: setup and hold in one call, 15 ps everywhere, BUFx2 and BUFx4
     - 3,516, 283.2 um2
     - 2,478, 565, 144, 329
     - +33.7, +14.9
     - 2 edges, 636,096 um
   * - 1
     - 9 ps; delay cells alone to -11 ps, then BUFx2 alone
     - 3,407, 247.9 um2
     - 1,973, 844, 166, 424
     - +42.8, +9.6
     - 1 edge, 636,901 um
   * - 2
     - 9 ps; BUFx2 alone
     - 3,460, 252.3 um2
     - 2,000, 775, 223, 462
     - +23.5, +9.6
     - 5 edges, 637,056 um
   * - 3
     - trial 1, no padding of ends that meet the margin
     - 1,728, 125.9 um2
     - 1,103, 238, 97, 290
     - +18.5, +8.9
     - 6 edges, 634,062 um
   * - 4
     - trial 3, with no aim past the margin for the ends under it
     - the same as trial 3
     - the same
     - the same
     - the same
   * - 5
     - trial 3 to GDS, signed off for ``slack`` and ``electrical`` at 1,219.5 ps
     - as trial 3
     - as trial 3
     - sign-off: setup +86.7, hold +5.7 at FF
     - as trial 3
   * - 6
     - 11 ps; delay cells to -9 ps, then BUFx2
     - 1,969, 143.9 um2
     - 1,390, 256, 70, 253
     - +14.4, +11.0
     - 3 edges, 634,446 um
   * - 7
     - trial 6 and setup repair again after hold
     - 1,961, 143.1 um2
     - 1,381, 244, 72, 264
     - +26.9, +11.0
     - 3 edges, 634,518 um
   * - 8
     - trial 7, SRAM clocks aimed 10 ps before the median flop
     - 2,597, 191.4 um2
     - 1,725, 491, 70, 311
     - +29.4, +10.8
     - 2 edges, 636,107 um
   * - 9
     - trial 7, SRAM clocks aimed 20 ps before the median flop
     - 2,448, 179.1 um2
     - 1,676, 353, 106, 313
     - +30.5, +10.8
     - 1 edge, 635,742 um
   * - 10
     - trial 7 and the scan chains stitched along the tree
     - 618, 45.5 um2
     - 73, 216, 57, 272
     - +32.3, +11.1
     - 2 edges, 634,807 um
   * - 11
     - trial 10 to GDS, signed off for ``slack``, ``electrical`` and ``clocks`` at 1,219.5 ps
     - as trial 10
     - as trial 10
     - sign-off: setup +105.5, hold +8.6 at FF and +32.9 at SS
     - as trial 10
   * - 12
     - run 32's flow with 30 ps on the port paths, to GDS and the timing models
     - 940, 69.1 um2
     - 77, 235, 64, 564
     - models' worst input hold at FF +29.0
     - 1 edge, 635,630 um
   * - 13
     - run 32's flow with 22 ps on the port paths, to GDS and the timing models
     - 778, 57.6 um2
     - 71, 226, 66, 415
     - +25.5, +11.1; models' worst input hold at FF +24.9
     - 5 edges, 634,296 um

What the trials showed:

- Margins by end kind alone (trial 2) saved 56 cells. The delay cells' pass (trial 1) saved
  53 more and 4.4 um2. The tool chose the delay cell end by end, not the largest for the
  whole run: HB1xp67, HB2xp67 and HB3xp67 (53, 33 and 6 in trial 1), and HB4xp67 too in
  trials 8 and 12 (19 and 21).
- The tool's hold repair pads ends that already meet the margin. In trial 2 its repair after
  global routing found 229 ends under the margin and added 1,685 cells; every end met the
  margin after 765 of them, and the other 920 came after. Leaving such ends alone (trial 3)
  halved the count at the same margins. Trial 4, which aims the ends under the margin at the
  margin itself and no further, gave the same count as trial 3.
- With a 9 ps margin, sign-off's worst hold at FF was +5.7 ps (trial 5), on a scan hop
  between two leaves 45 ps apart at FF. At the scan ends that global routing put under 15 ps,
  sign-off read a median 0.5 ps more and at worst 4.2 ps less; at the register ends at least
  5 ps more; the SRAM inputs, which global routing put at 15.5 ps and more, read at worst
  +6.9 ps in sign-off. An 11 ps margin was taken for register and scan ends, which gave +8.6
  ps in sign-off (trial 11), where the scan ends under 15 ps read at worst 5.4 ps less than
  global routing.
- Setup at global routing read +42.8 ps with the two passes (trial 1), +18.5 ps once met ends
  were left unpadded (trial 3) and +14.4 ps with the 11 ps margin (trial 6); the cause of
  these moves was not isolated. Setup repair again after hold (trial 7) took it to +26.9 ps
  with 8 cells fewer. In
  trial 3 the worst path was the lane 1 token pipeline's bucket update, whose launch clock
  came 42 ps after its capture clock at SS, with no hold cell on it.
- An earlier SRAM aim (trials 8 and 9) raised the count. The six timed nets of each SRAM lie
  near the median flop's arrival, so the earlier aim found few nets near it: with the 20 ps
  aim the SRAMs' arrivals at SS spread from 253.9 to 303.9 ps, against 264.7 to 292.9 ps
  with the base's choice, and the ends at SRAM inputs and at scan inputs both rose. The aim
  stays the base's.
- The scan chains stitched along the tree (trial 10) took the cells at scan ends from 1,381
  to 73 and the count to 618, with setup at +32.3 ps. On the pre-repair database, on
  placement's wires, the scan ends under 9 ps of hold at FF fell from 781 to 21 and those
  under 0 from 136 to 3, and setup at SS stayed at +6.2 ps against +6.1 ps before (its worst
  path is ``gnt_ready[1]`` into a clock gate's enable).

Run 32: 15 ps on the port paths
-------------------------------

``make compact`` with trial 10's flow (the files of ``a59e1f7``): 618 hold cells of 45.1 um2
(590 BUFx2, 23 HB2xp67, 5 HB3xp67), ends 64 scan, 217 SRAM, 73 before an SRAM, 264 other. The
delay cells' pass took 28 of them. Sign-off as ``siljan_txs_compact`` passed every check but
the record, whose cell area (7,674 um2 against 7,954.1) moved more than 2%: setup +87.2 ps at
SS, hold +8.4 ps at FF, wire 511,247 um, 104.12 mW. The timing model's session at FF, with
ideal input edges, read -8.8 ps on ``crd_return[2]`` into ``u_credit.returned[2]``, which
sign-off read at +8.4 ps behind the constraints' BUFx2 driver. The path's input buffer
``input114`` is an HB1xp67, as placement's repair left it in release 1.3 too, and took 22.2
ps on the ideal edge. Trials 12 and 13 then gave the port paths 30 and 22 ps, and the flow
keeps 22 ps.

Run 33: the routed layout and its sign-off
------------------------------------------

``make compact NUM_CORES=12 SIGNOFF_ARGS=--record`` with the files of ``dd28f37``: the feed
point check, the flow from synthesis to GDS, sign-off of the one layout as
``siljan_txs_compact`` (1,219.5 ps) and ``siljan_txs_compact-850`` (1,176.5 ps), the own
scripts and the hold cell count. Its DEF equals trial 13's byte for byte.

The scan chains were stitched again after the tree: 284 hops over 20 um became 93, of which 64
could not change (63 leave a flop through a repair buffer of its own, which keeps its load,
and one joins the reset synchronizer's two stages, 105 um apart) and at least 5 of the other
29 link a lone flop to its chain, so about 24 were left by the order's search. The SI wire
fell from 31.2 to 26.9 mm.

.. image:: compact_hold_routed.png

The picture (``make compact-image``) shows the cells in grey, the macros in green and the
clock wires in colour.

The clock tree stage's hold passes added 30 delay cells and then 377 buffers, and the setup
repair after them 1 hold cell. After global routing the setup repair ahead of the passes added
31 hold cells, which it places to keep hold at the margin as it resizes, and the passes 2 and
337. Global routing left 5 tracks over the adjusted capacity on 5 edges,
all with free tracks, and detailed routing ended with no violation (the tool's log lines are
in ``tools/logs/compact_hold_run33.txt``). The count on the routed layout:

.. code-block:: text

   hold cells in build/compact/results/asap7/siljan_txs/base/6_final.def: 778, 57.61 um2
     BUFx2_ASAP7_75t_R           725     52.85 um2
     BUFx3_ASAP7_75t_R             2      0.17 um2
     BUFx4_ASAP7_75t_R            18      1.84 um2
     HB1xp67_ASAP7_75t_R           4      0.23 um2
     HB2xp67_ASAP7_75t_R           2      0.15 um2
     HB3xp67_ASAP7_75t_R          27      2.36 um2
     kind            cells  endpoints
     scan               71         54
     macro             226        115
     before_macro       66         47
     port                0          0
     other             415        193
   other drivers of scan input nets: load 1, rebuffer 320, synthesis 23
   against runs/compact_hold_baseline.json: count 0.221, area 0.203, at most 0.5 allowed

The BUFx3 and BUFx4 are hold cells that setup repair sized up afterwards. Against run 32, the
22 ps on the port paths added 151 cells at ``other`` ends (register data inputs and logic
between registers). Of the 393 chains of hold cells (a chain starts at the net that drives
its first hold cell), 276 start at a logic cell of synthesis, 89 at a flop, 18 at an input
buffer or port and 10 at a cell that setup repair added.

.. list-table:: the hold recovery against release 1.3 (runs 29 and 33)
   :header-rows: 1

   * - Figure
     - Release 1.3 (runs 26 to 29)
     - Run 33
   * - hold cells, area
     - 3,516, 283.2 um2
     - 778 (22.1%), 57.6 um2 (20.3%)
   * - placed cells, fill, decap and taps aside
     - 58,523
     - 55,846
   * - sign-off's ``cell_area_um2``
     - 7,954.1 um2
     - 7,741.4 um2
   * - setup at SS, 1,219.5 and 1,176.5 ps
     - +96.4, +67.1 ps
     - +78.7, +50.5 ps
   * - hold at FF and SS (1,219.5 ps)
     - +12.7, +30.9 ps
     - +9.1, +28.3 ps
   * - wire length, vias (1,219.5 ps)
     - 514,887 um
     - 511,145 um, 632,915 vias
   * - setup repair's cells driving scan input nets
     - 365
     - 320
   * - global routing, over the adjusted capacity
     - 2 tracks on 2 edges
     - 5 tracks on 5 edges; none over the full capacity
   * - power at 1,219.5 and 1,176.5 ps
     - 104.257, 105.705 mW
     - 104.169, 105.615 mW
   * - hold cells' own power at 1,219.5 and 1,176.5 ps
     - 0.139, 0.142 mW
     - 0.025, 0.025 mW
   * - utilization, routed
     - 66.4%
     - 65.6%
   * - clock insertion delay and skew at SS, TT, FF
     - 289.8, 219.5, 179.6 ps; 57.2, 40.4, 33.9 ps
     - 289.4, 219.1, 179.3 ps; 56.3, 39.5, 33.3 ps
   * - static drop at 1,219.5 ps
     - 1.95%
     - 1.94%
   * - timing models' worst hold at FF (session, input paths)
     - +4.8 ps
     - +9.2 ps, input paths +24.9 ps

The worst setup path at 1,176.5 ps is lane 2's token pipeline, ``c_forward`` to
``w_word[6]``, at +50.5 ps; ``u_elig.drained_valid[1]``, whose scan hop is one of the long
ones that no order avoids, follows at +53.3 ps, and the ``gnt_ready[3]`` port path at +57.2
ps. At 1,219.5 ps that port path is the worst (+78.7 ps), since its budget is a share of the
period. The worst hold at FF is a scan hop from lane 2's token to lane 3's, at +9.1 ps.

Both configurations gave **SIGNOFF PASS** (28 passed; frozen, antenna, rebuilt, levels and
faults not applicable, record written by ``--record``), and every own script passed on the
layout:

.. code-block:: text

   SIGNOFF PASS siljan_txs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cells 7792 um2, SRAMs 9831 um2, core 26874 um2, utilization 65.6%   (cells with taps)
   L 3323 R 52523, SLVT 0.0%
   pin channels 5 um, 8 um for fakeram_256x128
   corner SS sinks 8774 insertion_ps 289.4 skew_ps 56.3
   corner TT sinks 8774 insertion_ps 219.1 skew_ps 39.5
   corner FF sinks 8774 insertion_ps 179.3 skew_ps 33.3
   chain 1: 1252 flops, 1316 bits checked, 0 wrong       (each of the eight chains: 0 wrong)
   (equivalence of the routed netlist with rtl/: proved, exit 0)
   reset check, rtl, alone: PASS      reset check, netlist, together: PASS   (all four PASS)
   power in .../siljan_txs_compact/power/instances.tsv: hold cells 0.025 mW of 40.169 mW (0.06%)
   power in .../siljan_txs_compact-850/power/instances.tsv: hold cells 0.025 mW of 41.615 mW (0.06%)

Sign-off's figures at 1,176.5 ps: setup +50.5 ps at SS, +208.0 at TT, +289.6 at FF; hold
+9.1 ps at FF and +28.3 at SS; 105.615 mW; static drop 1.97%. At 1,219.5 ps: setup +78.7,
+229.5 and +311.1 ps; 104.169 mW; drop 1.94%. Shift: setup +4,886 ps, hold +9.1 ps. Port skew
18 ps. The hold cells' own power fell by 0.114 and 0.117 mW at the two periods, and the
workload's by 0.088 and 0.090 mW. ``make views REVISION=compact`` built the views and its
check passed; the FF model's session read a worst hold of +9.2 ps, on a scan path, and +24.9
ps on the input paths, and the SS session +28.2 ps. The run took 62 minutes on twelve threads.

Run 34: the record from a clean checkout
----------------------------------------

``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on a clean checkout of ``5c94dec`` (148 minutes on fourteen threads, with CI dry runs beside it, exit 0).
The base's DEF, without its date line, hashed to release 1.1's (``dc4bc236...``), revision B's
points were the eleven that ``eco/revb_points.txt`` names, and revision B's three grades and
the compact derivative's two configurations each gave **SIGNOFF PASS**, with every own script
passing on the four layouts. The derivative's DEF equals run 33's byte for byte, so its figures
are run 33's. ``runs/signoff.csv`` is the record that this run wrote.
