Compact derivative: routed layout and sign-off (run 26)
=======================================================

Run 26 is ``make compact-layout`` at commit ``3ac28f5``, with the settings of run 24
(``runs/compact_floorplan.rst``): the base's arrangement with 5 um lane channels and 8 um
descriptor channels, placement density 0.65, in the 207.36 x 129.60 um die. Its DEF equals
run 24's byte for byte. It was signed off as ``siljan_txs_compact`` at 1,219.5 ps and as
``siljan_txs_compact-850`` at 1,176.5 ps, and ``make compact-signoff``'s own scripts ran on
the layout once, since both configurations judge the same files.

.. image:: compact_routed.png

The picture (``make compact-image``) shows the cells in grey, the macros in green and the
clock wires in colour.

Flow
----

The flow took 1 min 51 s on eight threads from synthesis to GDS. The clock tree, global
routing and detailed routing are the base's scripts.

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 514887 um.

.. list-table:: cell counts against the base
   :header-rows: 1

   * - Figure
     - Base, revision B (run 19)
     - Compact (run 26)
   * - placed cells, fill and taps aside
     - 58,410
     - 58,523
   * - hold buffers
     - 2,823
     - 3,516
   * - hold buffers added with the clock tree
     - 2,256 at 2,031 endpoints
     - 2,249 at 1,881 endpoints
   * - hold buffers added after global routing
     - 567 at 250 endpoints
     - 1,267 at 375 endpoints

The placed cells grew by 0.2%, but the hold buffers by 25%, all of it in the repair after
global routing. Traced from each hold buffer to the register or macro pin at the end of its
chain, the chains that end at macro inputs grew from 184 to 440 (write data of the token
macros 103 to 210, of the descriptor macros 26 to 105) and those that end at logic in front
of the macros from 77 to 262, while those that end at scan inputs fell from 2,172 to 2,062.
The cause is the macros' clock arrival. The tree hangs each macro's clock pin on the tree
net whose arrival is nearest the median register's. At FF the twelve macros arrive on
average 13.2 ps before the median register in the base and 8.6 ps before it in the
derivative, and three of them (lane 0's token and descriptor macros and lane 3's descriptor
macro) arrive 1.6 to 4.3 ps after it. A macro input must hold its data 50 ps past the
macro's clock, so every picosecond that the macro's clock comes later must be made up by
delay on the data. The same balance lowers the skew, which is set by the early macros
(below).

Clock tree
----------

The project's clock script (``make check-clock``) on parasitics extracted as sign-off
extracts them:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - SRAM clock pins
     - Insertion delay
     - Skew
     - Release 1.2
   * - SS
     - 260.7 to 289.8 ps
     - 232.6 to 282.0 ps
     - 289.8 ps
     - 57.2 ps
     - 330.6 ps, 62.1 ps
   * - TT
     - 190.2 to 219.5 ps
     - 179.1 to 212.7 ps
     - 219.5 ps
     - 40.4 ps
     - 251.3 ps, 48.5 ps
   * - FF
     - 149.8 to 179.6 ps
     - 145.7 to 173.3 ps
     - 179.6 ps
     - 33.9 ps
     - 205.7 ps, 40.1 ps

Both margins grew: 60.2 ps to the 350 ps insertion limit and 22.8 ps to the 80 ps skew
limit at SS, against 19.4 ps and 17.9 ps in release 1.2.

Sign-off
--------

``signoff run signoff/siljan_txs_compact.toml`` passed every check but ``record``, which
fails until ``runs/signoff.csv`` has the derivative's row (28 passed, 24 min 27 s on eight
threads).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for siljan_txs_compact: run once with --record, and commit it

.. list-table:: sign-off figures, 820 MHz configuration
   :header-rows: 1

   * - Figure
     - Compact (run 26)
     - Revision B (run 19)
   * - die
     - 207.36 x 129.60 um, 26,874 um2
     - 225.53 x 140.95 um, 31,789 um2
   * - setup slack at SS, 1,219.5 ps
     - +96.4 ps (``gnt_ready[2]`` into link 2's output buffer)
     - +89.6 ps
   * - setup slack at TT and FF
     - +243.5 ps, +323.8 ps
     - +231 ps, +311 ps
   * - hold slack at FF and SS
     - +12.7 ps, +30.9 ps
     - +10.7 ps, +28.5 ps
   * - power on the workload at TT
     - 104.3 mW
     - 104.2 mW
   * - static drop, VDD and VSS
     - 1.37%, 1.95% (at lane 0's token macro)
     - 1.90%, 2.01%
   * - utilization
     - 66.4%
     - 55.9%
   * - wire length
     - 514,887 um
     - 537,202 um
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - coverage, lines and branches
     - 99.2%, 99.4%
     - 99.2%, 99.4%
   * - mutants caught
     - 30 of 30 and 20 of 20
     - 30 of 30 and 20 of 20

``signoff run signoff/siljan_txs_compact-850.toml`` judged the same layout at 1,176.5 ps, with
the bench at that period, and also passed every check but ``record`` (28 passed, 26 min 21 s).
Its worst setup path runs into ``g_lane[1].u_desc.full_word[6]``.

.. list-table:: sign-off figures, 850 MHz configuration
   :header-rows: 1

   * - Figure
     - Compact (run 26)
     - Revision B's 850 MHz grade (run 19)
   * - setup slack at SS, TT and FF, 1,176.5 ps
     - +67.1 ps, +222.0 ps, +302.3 ps
     - +55.4 ps, +210 ps, +290 ps
   * - hold slack at FF and SS
     - +12.7 ps, +30.9 ps
     - +10.7 ps, +28.5 ps
   * - power on the workload at TT, static drop
     - 105.7 mW, 1.97%
     - 105.7 mW, 2.04%
   * - ``period_ns`` goal
     - 1.1765 (at most 1.1765)
     - 1.1765

Own scripts
-----------

``make compact-signoff``'s scripts on the layout, all passed: utilization 66.4% (cap 70%),
SLVT 0 of 58,523 cells, floorplan check with the derivative's figures (starting utilization
63.8%, channels of at least 5 um), scan chains traced on the DEF (eight chains, 134 flops on
``pclk`` and 1,251 or 1,252 on ``clk``) and the shift simulation through each (0 wrong bits),
equivalence of the routed netlist with rtl/ (EQUIVALENT, scan_en held low), and the
four-state reset check on the RTL and on the routed netlist (pass, each reset alone and both
together).

Not run here: the release bars (``--release``) and the record, which follow from
``make signoff SIGNOFF_ARGS=--record``.
