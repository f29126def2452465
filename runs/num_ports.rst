Choice of NUM_PORTS
===================

The requirements plan 1,024 remote ports and accept 640 to 1,024 after a trial synthesis,
with the memory shapes unchanged. We synthesized the RTL of commit ``a85640b`` with the
project's synthesis script (slow corner, LVT and RVT, register names kept) at four values and
counted the cells. Buffers, ties and the twelve SRAMs are left out of the logic count.

.. list-table::
   :header-rows: 1

   * - ``NUM_PORTS``
     - All cells
     - Buffers
     - Ties
     - SRAMs
     - Logic cells
     - Flip-flops
   * - 1,024
     - 55,506
     - 147
     - 1
     - 12
     - 55,346
     - 9,192
   * - 896
     - 50,165
     - 144
     - 1
     - 12
     - 50,008
     - 8,896
   * - 832
     - 49,121
     - 110
     - 1
     - 12
     - 48,998
     - 8,748
   * - 768
     - 46,183
     - 75
     - 1
     - 12
     - 46,095
     - 8,600

``NUM_PORTS`` = 896 comes nearest the planned 50,000 cells (8 over), so it is the default of
``siljan_txs`` from this commit on. The count falls by more than the 256 flip-flops of the
two 1,024-bit vectors because groups 14 and 15 then have no ports: their request, group pick
and port pick logic goes, and with it a share of the scheduler. The memories keep their
shapes and the refill still sweeps all 256 contexts of each lane.

An earlier count on commit ``013e22c`` gave 51,026 logic cells at 1,024 and 49,844 at 960.
The bank write buffers then grew from two link entries to four, which added about 3,800
cells at 1,024, and the choice moved from 960 to 896.

Bench at the ends of the range
------------------------------

Review item R14 asks for a run at 640 ports. We built the bench at 640 and at 1,024 with
``scripts/bench.sh --num-ports``, which sets the default of ``NUM_PORTS`` in a build copy of
the top, since the bench's own top has no parameter to set. The bench and RTL were those of
commit ``369a08e``. Every run reads ``NUM_PORTS`` and takes the ports below it, so the
``ports`` run covers each port of the build.

.. list-table::
   :header-rows: 1

   * - ``NUM_PORTS``
     - Runs passed
     - Grants in ``ports``
     - C++ build, -O1
     - C++ build, -O0
     - Twelve runs, -O0
   * - 640
     - 12 of 12
     - 7,680
     - 20 min
     - 99 s
     - 76 s
   * - 1,024
     - 12 of 12
     - 12,288
     - 4 min
     - 99 s
     - 108 s

Each build had two compile jobs. At -O1 the build time depends on how Verilator splits the
generated code. At 640 one 14 MB file took 20 minutes to compile alone, while at 1,024 the
largest file is 7 MB. At -O0 both builds take under two minutes and the runs about ten times
as long as at -O1 (6.5 s and 14 s there), so both sizes together take about 6.5 minutes.
