Compact derivative: SRAM clock taps chosen in the hookup as it stands (runs 37 to 39)
=====================================================================================

The compact derivative at commit ``f662ee9`` failed its own clock check: a skew of 103.5 ps
at SS against the 80 ps target, set by lane 3's token SRAM (run 36, ``runs/revb_round2.rst``).
Run 37 found the cause and tried the mend at global route, run 38 built and signed off every
configuration from a clean checkout of the mend's commit ``f877790``, and run 39 signed off run
38's layouts again with ``--record`` from a new checkout of the same commit. The mend is the
Siljan-TXS plan's section Hold recovery, SRAM clock aim, and the design review's case 24.

Cause (run 37)
--------------

The base's SRAM clock hookup hangs each SRAM's clock pin on one tree net. It times six
candidate nets for each SRAM in rounds, in which every SRAM sits on its round's candidate at
once, and keeps the net whose arrival is nearest the median flop's. Those rounds read the
SRAMs later than they come out once each hangs on its own chosen net: lane 0's descriptor
SRAM read 293.3 ps in its round and 248.8 ps on the same net afterwards. So the SRAMs ended
early: at global route of run 36's layout they arrived at 243.1 to 324.4 ps against registers
at 288.1 to 348.4 ps.

Trials at global route (run 37)
-------------------------------

Each trial ran the tree and global routing on run 36's placement on four threads, with the
derivative's hooks in a scratch copy, and was read by one OpenROAD session at 1,176.5 ps on
global routing's parasitics: setup at SS with sign-off's derates, the clock arrivals without
derates, and the hold cells by ``scripts/hold_cells.py``. "Overflow" is the edges over the
router's adjusted capacity; none was short of tracks.

.. list-table:: run 37, SS, 1,176.5 ps, global route
   :header-rows: 1

   * - Trial
     - Setup
     - Registers
     - SRAMs
     - Skew
     - Hold cells
     - Overflow
   * - run 36's hookup
     - +30.5 ps
     - 288.1 to 348.4 ps
     - 243.1 to 324.4 ps
     - 105.3 ps
     - 539
     - 10 edges
   * - each SRAM timed on 16 nets, nearest the median
     - +32.4 ps
     - 287.9 to 328.0 ps
     - 300.1 to 324.4 ps
     - 40.1 ps
     - 1,057
     - not read
   * - the same, 20 ps before the median
     - +25.8 ps
     - 286.8 to 362.8 ps
     - 275.2 to 317.6 ps
     - 87.6 ps
     - 860
     - not read
   * - 16 nets, the tap's added delay counted twice, at the median (the mend)
     - +45.7 ps
     - 280.4 to 328.0 ps
     - 298.1 to 319.3 ps
     - 47.6 ps
     - 1,034
     - 12 edges
   * - the mend, 10 ps before the median
     - +43.6 ps
     - not read
     - 287.1 to 344.3 ps
     - 60.1 ps
     - 1,010
     - 8 edges
   * - the mend, 20 ps before the median
     - +38.5 ps
     - not read
     - 274.0 to 310.2 ps
     - 58.2 ps
     - 899
     - 11 edges

Without the load term, the earlier aim moved the registers' latest arrival from 328.0 to
362.8 ps. A tap adds its pin's load to its net, and so delays every sink under that net; this
was taken as the cause and not traced to one net. With the load term the registers' latest
arrival stayed at 328.0 ps. The mend at the median gave the best setup and skew. The earlier
aims saved 2% and 13% of its hold cells for 11 to 13 ps more skew and 2 to 7 ps less setup,
so the aim stays the median (``COMPACT_SRAM_AIM_PS`` = 0). The
mend's trial then went through detailed routing and sign-off's ``timing`` check alone: setup
at SS +95.0 ps at 1,219.5 ps and +55.0 ps at 1,176.5 ps, hold at FF +9.7 ps.

The record (runs 38 and 39)
---------------------------

Run 38 was ``make signoff SIGNOFF_ARGS=--record NUM_CORES=14`` on a clean checkout of
``f877790``, in 125 minutes. It rebuilt the base and held its DEF to release 1.1's hash,
checked revision B's points against both rounds' lists, ran revision B's rounds and grades,
and built the compact derivative from rtl/ with its flow. Its compact DEF, without its date
line, equals the mend's trial's of run 37 byte for byte. Lines of its log:

.. code-block:: text

   SIGNOFF PASS siljan_txs-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco850: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs-revb-eco900: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   cells 7809 um2, SRAMs 9831 um2, core 26874 um2, utilization 65.6%
   corner SS sinks 8774 insertion_ps 303.0 skew_ps 39.6
   registers 263.4 to 303.0 ps, SRAMs 281.0 to 297.4 ps
   corner TT sinks 8774 insertion_ps 230.1 skew_ps 32.3
   corner FF sinks 8774 insertion_ps 189.6 skew_ps 30.4
   registers 159.2 to 188.1 ps, SRAMs 172.6 to 189.6 ps
   8896 of 8896 scan flops on 8 chains
   reset check, netlist, together: PASS
   hold cells in build/compact/results/asap7/siljan_txs/base/6_final.def: 1034, 75.89 um2
   against runs/compact_hold_baseline.json: count 0.294, area 0.268, at most 0.5 allowed
   exit 0

The compact derivative's sign-off: setup at SS +95.0 ps at 1,219.5 ps and +55.0 ps at
1,176.5 ps, at TT +248.7 and +227.2 ps, at FF +335.3 and +313.8 ps; hold +9.7 ps at FF,
+20.3 ps at TT, +32.0 ps at SS; port skew 19.8 ps; sign-off's own skew 37.1 ps; 56,628 placed
cells of 7,758 um2; power on the workload 104.5 and 105.9 mW, static drop 1.95% and 1.98%;
0 router and DRC violations. The global router left no overflow against the full track
capacity, and 12 edges over its adjusted capacity. Of the 1,034 hold cells, 455 end at SRAM
inputs and 177 before them, against 165 and 7 in run 36's layout, since those inputs' clock
no longer comes early; 65 end at scan inputs (67 in run 36) and 337 elsewhere (300). The figures of revision B's grades equal run 36's.

.. image:: compact_sram_aim_routed.png
   :width: 600
   :alt: routed layout of the compact derivative, run 38

The routed layout of run 38 (``make compact-image``): the lane tiles' token and list SRAMs in
the west, the descriptor row's four SRAMs in the south-east, and the logic between and above
them.

The checkout of run 38 was not kept, so its rows of ``runs/signoff.csv`` were lost. Run 39
made a new checkout of ``f877790`` at the same path, with the same build folder; ``make
signoff SIGNOFF_ARGS=--record NUM_CORES=14`` found every layout up to date and ran the five
sign-offs and the own scripts again, and ``runs/signoff.csv`` holds the rows that it wrote.

Run 39 took 99 minutes on 14 threads. Each of the five configurations gave **SIGNOFF PASS**,
every own script passed with the figures of run 38, and its make ended with exit 0. Its rows
of revision B's grades equal those that run 36 wrote, and its rows of the compact derivative
equal run 38's figures:

.. code-block:: text

   SIGNOFF PASS siljan_txs_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS siljan_txs_compact-850: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   corner SS sinks 8774 insertion_ps 303.0 skew_ps 39.6
   against runs/compact_hold_baseline.json: count 0.294, area 0.268, at most 0.5 allowed
   exit 0

``make views`` for the four layouts, at commit ``a39774a`` whose model sessions also print
the worst hold from an input port, passed its check on each: in the FF session that hold is
-7.9 ps (``scan_in[3]``) in each of revision B's grades and +17.2 ps (``crd_return[0]``) in
the compact derivative.
