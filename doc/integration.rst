Siljan-TXS integration
======================

Siljan-TXS is delivered as one hard macro, ``siljan_txs``, with twelve SRAM
macros inside. It sits between the command engine, the firmware's event
source, the four link MACs and the four frame transmit engines, and firmware
reaches it over APB. The ports and registers are specified in the Siljan-TXS
interface. These notes add what chip integration and firmware need around
them.

Clocks
------

``clk`` is the core clock, 820 MHz in revision B's base grade, 850 MHz and
900 MHz in its two faster grades. ``pclk`` is the APB clock at 100 MHz and may have any phase or
frequency relation to ``clk``, since every crossing inside the block is
synchronized. ``clk`` enters on the west edge near the south-west corner,
and ``pclk`` sits with the APB pins on the west edge.

The block's clock tree has at most 350 ps of insertion delay from the ``clk``
pin and at most 80 ps of skew. Port budgets count from the mean arrival of
the clock at the block's port registers, so the chip's tree should bring the
transmit engines', the MACs' and the command engine's registers to the same
arrival.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are asynchronous
inputs, active low, synchronized inside by two flops, and either may be used
alone. Each must stay low for at least the length given in the Siljan-TXS
interface, section Reset, which also lists what each clears.

The block's ports follow the synchronized reset, two to three ``clk`` cycles
after ``rst_n`` falls. A transfer in those cycles may still be accepted, and
is then lost with the reset. After ``rst_n`` rises, the block clears its
token and list memories for 256 cycles, and ``enq_ready`` and ``evt_ready``
stay low until the clear is done.

A core reset forgets every grant in flight and every pending exchange, and
disables every link. The command engine then treats every handle as free and
enqueues again whatever it still wants sent. An APB reset alone leaves the
core running with its registers unchanged.

Firmware bring-up
-----------------

After a core reset, firmware brings the block up in this order:

1. Read ``STATUS`` until bit 0 (clear done) is set. A context access before
   then waits with ``apb_pready`` low.
2. Write ``BUCKET_DEPTH``, and ``ALARM_SHIFT``, ``RATE_FLOOR``,
   ``RESTORE_STEP`` and ``TICK_SWEEPS`` where the reset values do not fit.
3. For each port in use, write ``CTX_PORT``, then ``CTX_RATE`` and
   ``CTX_CEILING``. A port starts with an empty bucket and becomes eligible
   at its first refill after the rate is set, or at once by a write of
   ``CTX_TOKENS``.
4. Write ``GROUP_LINK`` to give each group of 64 ports its link. At 896
   ports these are groups 0 to 13, and groups 14 and 15 hold no ports.
5. For each link, once its MAC is idle and has returned every credit of
   grants sent before the reset, write ``LINK_CREDIT[k]`` with the login
   credit and bit 30 low. This enables the link.

``ID`` reads 0x5458_0002 in revision B, whose ``LINK_CREDIT[k]`` has the disable
bit and IDLE. Release 1.1's block reads 0x5458_0001.

Enqueues can start as soon as ``enq_ready`` is high, and exchanges wait until
their port is eligible and their link is enabled. Rates count in bytes per
sweep of 2,048 ``clk`` cycles, so the same register value gives 3.7% more
bytes per second in the 850 MHz revision and 9.8% more in the 900 MHz one.

Link credit
-----------

Each MAC pulses ``crd_return[k]`` for one cycle for each buffer-to-buffer
credit that it gets back, at most one per cycle. The block charges each grant
with its burst's frames, and a burst may take the counter below zero. The MAC
must then pace the frames of a burst by its own credit, as it does for any
frame.

A disabled link ignores ``crd_return``. After a core reset the counter must
start from the MAC's true credit, so ``LINK_CREDIT[k]`` is written only once
the MAC has returned every credit of earlier grants. A credit that arrives
after that write for a frame sent before the reset would leave the counter
too high for good. The same rule holds for any later write of
``LINK_CREDIT[k]``, for example after a new login.

When a link goes down (loss of sync, a link reset, a logout), firmware stops
its grants without touching the other three links:

1. Write ``LINK_CREDIT[k]`` with bit 30 high and [15:0] zero. No pick goes to
   the link from the cycle after the core takes the write, and its credit
   returns are ignored.
2. Read ``LINK_CREDIT[k]`` until bit 29 (IDLE) is set. Until then the link
   still shows the grants picked before the write, and its transmit engine
   takes and drops those it can't send.
3. Once IDLE is set and the MAC's link reset is done, either write
   ``LINK_CREDIT[k]`` with the new login credit and bit 30 low, or move the
   link's groups to another link with ``GROUP_LINK``.

A re-enable before IDLE would charge the frames of grants picked before the
disable to the new login credit, and a group moved before IDLE could send an
exchange's later bursts before its earlier ones left on the old link. The same
holds for a group moved between two enabled links: grants already picked stay
on the old link until taken, and the exchange's handle is free once its last
burst shows on either link. The command engine can then reuse the handle
while an earlier burst of the old exchange still waits on the old link, and
see two exchanges with that handle in flight. Where the order of an
exchange's bursts matters, firmware moves a group only once the old link's
grant port holds none of the group's grants, for example by stopping the link
as above. The
ports of a disabled link's groups keep their exchanges and are picked again
once the link is enabled or their group moved.

Grant interface
---------------

Each link has its own ``gnt_valid[k]`` and ``gnt_ready[k]`` and 64 bits of
``gnt_data``. ``gnt_valid`` and ``gnt_data`` come from registers at the pins
and hold until a cycle with ``gnt_ready`` high. A link can take one grant in
every cycle.

``gnt_ready[k]`` is not registered inside the block. It drives the load
enable of the link's output register and the read pointer of its buffer
directly, since a registered ready would show each grant twice or halve the
rate. The transmit engine must therefore drive ``gnt_ready`` from a flop, and
the path from that flop to the block's pin must fit in the engine's half of
the period.

Port budgets
------------

Each interface's outside share of its clock period is the time left to the
neighbouring block for its clock to output, logic and wire, in both
directions. The block is timed with a ``BUFx2_ASAP7_75t_R`` driving each input
and 10 fF on each output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside share
     - At 820 MHz
     - At 850 MHz
     - At 900 MHz
   * - enqueue (``enq_*``)
     - 45%
     - 549 ps
     - 529 ps
     - 500 ps
   * - events (``evt_*``)
     - 40%
     - 488 ps
     - 471 ps
     - 444 ps
   * - credit returns (``crd_return``)
     - 55%
     - 671 ps
     - 647 ps
     - 611 ps
   * - grants (``gnt_*``)
     - 50%
     - 610 ps
     - 588 ps
     - 556 ps
   * - APB (``apb_*``), of ``pclk``
     - 40%
     - 4,000 ps
     - 4,000 ps
     - 4,000 ps

The credit returns have the largest share because the MACs sit across the die.
Pin sides are west for enqueue and APB, north for events and credits, and east
for grants.

Scan
----

The block has full scan with eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. The ``pclk`` flops form one chain and the ``clk`` flops the
other seven, so no chain crosses a clock. The chain map and lengths come with
the netlist.

In the ``shift`` mode both clocks run at 100 MHz from the tester, with
``scan_mode`` and ``scan_en`` high. ``scan_mode`` bypasses the reset
synchronizers, so ``rst_n`` and ``presetn`` act directly, and ``scan_en``
opens every clock gate. Scan ports have 40% of the 10 ns test period outside
the block. In functional operation ``scan_mode`` and ``scan_en`` are held low.
The SRAM macros are not in the chains.

Power
-----

The block has one supply pair. Supply enters on M9 pins, one for each rail
every 50 um, which the chip's bumps or grid must land on. The static drop
inside the block is held to 3% of the supply. The chip's own drop to those
pins adds to it, so the chip's share of the total drop must leave the block
its 3%.

The macros are counted at 3 mW for each ``fakeram7_256x32``, 5 mW for each
``fakeram_256x64`` and 8 mW for each ``fakeram_256x128``, 64 mW for the
twelve. On the testbench's sustained workload at TT the whole block draws 104.2 mW at
820 MHz, 105.7 mW at 850 MHz and 107.9 mW at 900 MHz, the macros included, and the static
drop is at most 2.08% of the supply (run record Release 1.2).

Hand-off views
--------------

The chip takes Siljan-TXS as a hard macro in any grade of revision B.
``make views REVISION=revb`` builds the views of the 820 MHz grade from its
routed database, and ``REVISION=revb-eco850`` or ``REVISION=revb-eco900`` those
of the 850 MHz or 900 MHz grade. Release 1.1's views are built from its own
commit. They land in ``build/views/REVISION``
and are not committed. Each build ends with a check of the views against the
routed layout and against each other.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``siljan_txs.gds``
     - the routed layout merged with the standard cells' layouts
   * - LEF
     - ``siljan_txs.lef``
     - the abstract, 225.527 x 140.954 um, with the signal pins, the supply
       pins on the M9 straps, and M1 to M9 blocked over the whole outline
   * - Liberty
     - ``siljan_txs_SS.lib``, ``siljan_txs_FF.lib``
     - the timing model of the ``func`` mode at SS and at FF
   * - netlist
     - ``siljan_txs.v``
     - the Verilog netlist of the routed layout
   * - SPEF
     - ``siljan_txs_SS.spef``, ``siljan_txs_FF.spef``
     - parasitics of the routed layout, SS with maximum RC and FF with
       minimum RC
   * - SDC
     - ``siljan_txs_func.sdc``, ``siljan_txs_shift.sdc``
     - the constraints of both modes as read on the routed layout, written
       out whole, with ``clk`` at 1,219.5 ps in the 820 MHz grade, 1,176.5 ps
       in the 850 MHz grade and 1,111.1 ps in the 900 MHz one

The kit ships no layout for its SRAM macros, so their twelve cells in the GDS
are empty, and the chip's GDS merge must allow that.

Using the views
~~~~~~~~~~~~~~~

The chip's floorplan places the LEF, and its GDS merge takes the GDS. Chip
timing reads the slow model at SS and the fast model at FF. For flat timing
across the boundary, read the netlist with the SPEF of the corner and the
block's SDC instead.

Each model is written in a session that loads only its own corner. With both
corners loaded, the fast model can take the slow corner's clock-to-output and
so hide hold misses at the chip. The models are written from the ``func`` SDC
without its ``set_driving_cell`` lines, since the model writer would otherwise
add the driving buffer's delay to every arc. They keep the block's 5% derates
and the SRAMs' 10%. A chip run that derates the model's arcs again counts them
twice, which errs on the safe side. ``scan_en`` and ``scan_mode`` have no
arcs, because the ``func`` mode holds them low, so scan shift across the
boundary is timed flat with the ``shift`` SDC.

ASAP7 has one set of extraction rules, so both SPEF files hold the same
extraction. It is made from the routed DEF with the platform's via
resistances, exactly as sign-off extracts.

Pins
~~~~

Signal pins sit on the platform's pin layers, M4 on the west and east edges
and M5 on the north and south edges. ``clk`` alone is on M6, 5 um above the
south-west corner, because the lane 2 tile blocks M1 to M4 up to the west
edge there.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Pins
   * - west
     - ``clk``, ``rst_n`` above the lane 2 tile, then ``pclk``,
       ``presetn``, ``apb_*`` and ``enq_*``
     - M4 (``clk`` M6)
     - 183
   * - north
     - ``evt_*``, ``crd_return``
     - M5
     - 38
   * - east
     - ``gnt_*``
     - M4
     - 264
   * - south
     - ``scan_*``
     - M5
     - 18

Clock insertion
~~~~~~~~~~~~~~~

Port budgets count from the mean arrival of ``clk`` at the block's port
registers. The transmit engines' registers must therefore be clocked that
much later than the block's ``clk`` pin, and so must the MACs' and the command
engine's. The figures below come from ``make check-clock`` on the routed layouts of
revision B in run 38, without derates, on parasitics extracted as sign-off extracts them
(run record Compact derivative: SRAM clock taps chosen in the hookup as it
stands). The three grades give the same figures,
but for the 850 MHz grade's earliest register at TT, 221.0 ps: the functional rounds left
every clock wire as it was, the 850 MHz round's router narrowed 2.8 um of one clock wire, and
the 900 MHz round swapped the Vt of ten data-path cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - SRAM clock pins
     - Insertion delay
     - Skew
   * - SS
     - 300.9 to 330.6 ps
     - 268.7 to 296.7 ps
     - 330.6 ps
     - 61.8 ps
   * - TT
     - 220.9 to 251.3 ps
     - 203.0 to 226.6 ps
     - 251.3 ps
     - 48.3 ps
   * - FF
     - 175.0 to 205.7 ps
     - 165.8 to 186.3 ps
     - 205.7 ps
     - 39.9 ps

Sign-off's mean arrival at the port registers is 304 ps at SS, 228 ps at TT and 185 ps at
FF in every grade, with 19 ps of port skew. The timing models carry the tree of the layout that they were
written from, in their clock tree arcs on ``clk`` and ``pclk``.

Supply
~~~~~~

The grid ends in M9 straps, 2 um wide and 6 um apart for each rail, over the
whole height of the block. These straps are the block's supply pins. Sign-off
fed them only at bump sites, and the block's drop is signed off for those
sites alone. The bumps are 16 um wide, in rows at y = 25, 75 and 125 um, and
each covers three straps of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x
     - Rows, y
   * - VDD
     - 23, 77, 125 and 173 um
     - 25, 75 and 125 um
   * - VSS
     - 50, 98, 152 and 200 um
     - 25, 75 and 125 um

The chip's bumps must land on these sites, or its grid must feed the straps
at least as densely. The drop analysis took the SRAM powers listed under
Power above.

Resets
~~~~~~

The chip's reset controller must hold each reset low for at least the time
that the Siljan-TXS interface, section Reset, requires.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 4 ``pclk`` periods (40 ns)
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns)

Estimates
~~~~~~~~~

The SRAM macros have a typical Liberty view only. Both models time the SRAMs
with that view at every corner, derated by 10% where the cells take 5%, and
the block's power and drop rest on its typical power and the stated macro
powers. Chip figures that depend on the SRAMs' timing or power are therefore
estimates.

Checks and results
~~~~~~~~~~~~~~~~~~

``make views`` ends with ``scripts/check_views.py``. It holds the LEF's pins
to the routed DEF's, in name, layer and place, and to the sides and layers
that the pin script and the platform give. It requires every port in both
models, a setup arc on every input that the ``func`` mode does not hold, and a
clock-to-output arc on every output. Each of the fast model's clock-to-output
and clock tree arcs must be at most 90% of the slow model's, which catches a
fast model written with the slow corner loaded. The netlist's and the SPEF's
ports must be the layout's, the GDS must have ``siljan_txs`` on top with its
twelve SRAMs, and the ``func`` SDC must have the revision's period.
``make test-view-check`` shows the check failing on bad inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - 820 MHz grade
     - 850 MHz grade
     - 900 MHz grade
   * - signal pins in the LEF
     - 503 (south 18, west 183, east 264, north 38)
     - 503, the same
     - 503, the same
   * - setup and hold arcs, each model
     - 196 and 193
     - 196 and 193
     - 196 and 193
   * - clock-to-output arcs, each model
     - 608 (early and late for 304 outputs)
     - 608
     - 608
   * - ``clk`` to output at 10 fF, SS
     - 463.2 to 645.0 ps
     - 463.2 to 645.0 ps
     - 463.2 to 645.0 ps
   * - ``clk`` to output at 10 fF, FF
     - 264.2 to 353.5 ps
     - 264.2 to 353.5 ps
     - 264.2 to 353.5 ps
   * - ``clk`` tree in the model, latest, SS and FF
     - 337.4 and 207.3 ps
     - 337.4 and 207.3 ps
     - 337.4 and 207.3 ps
   * - worst slack in the model sessions, setup at SS
     - +97.9 ps at 1,219.5 ps (sign-off +89.5 ps)
     - +54.9 ps at 1,176.5 ps (sign-off +55.4 ps)
     - +6.1 ps at 1,111.1 ps (sign-off +6.1 ps)
   * - worst hold slack in the model sessions, FF
     - -7.9 ps (sign-off +10.6 ps)
     - -7.9 ps (sign-off +9.6 ps)
     - -7.9 ps (sign-off +10.6 ps)
   * - SLVT cells
     - 0
     - 0
     - 5 of 58,430 (0.01%)
   * - nets in the SPEF
     - 59,654
     - 59,654
     - 59,654
   * - ``func`` SDC period of ``clk``
     - 1,219.5 ps
     - 1,176.5 ps
     - 1,111.1 ps

The figures come from ``make views REVISION=revb``, ``revb-eco850`` and ``revb-eco900`` at
commit ``a39774a`` on the layouts of run 38 (commit ``f877790``), about 80 s each on two
threads. The models are
written from the ``func`` SDC without its driving cells, so the sessions that write them see
ideal input edges. The worst hold paths there start at input ports. In the FF session
``scan_in[3]`` into a scan input reads -7.9 ps, and, in one more OpenROAD session in that
setting that listed every path from an input, seven more read -0.6 to -1.6 ps:
``enq_data[7]``, ``[8]`` and ``[74]`` into the exchange register, ``evt_data[2]`` to ``[4]``
into the rate control's event register and ``scan_in[7]`` into a scan input. Sign-off, with
the specified BUFx2 driver on every input, reads +10.6 ps at FF. The chip's drivers
of these inputs must therefore be no faster than a BUFx2, or the top-level hold check of the
model's input arcs will show the miss.

Compact derivative
------------------

The compact derivative is revision B in a 207.36 x 129.60 um outline, for a
chip floorplan with 15% less room for the shaper. Its ports, registers,
modes, clocks and timing budgets are revision B's, so everything above holds
for it except the figures of this section. The same routed layout is signed
off at 820 MHz and at 850 MHz. ``make views REVISION=compact`` builds its views
at 1,219.5 ps in ``build/views/compact``. The 850 MHz bin uses the same GDS,
LEF, netlist and SPEF, and its timing models differ only in the ``func``
SDC's period.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact derivative (run 38)
   * - LEF size
     - 207.36 x 129.60 um, M1 to M9 blocked over the whole outline
   * - signal pins
     - 503 (south 18, west 183, east 264, north 38), on the layers of the
       Pins section
   * - ``clk``
     - M6, on the west edge 5 um above the south-west corner
   * - ``rst_n``, then ``pclk``, ``presetn``, ``apb_*``, ``enq_*``
     - west edge, y = 49.3 to 52.3 um, then 53.3 to 80.2 um
   * - ``evt_*``, ``crd_return``
     - north edge, x = 85.2 to 204.4 um
   * - ``gnt_*``
     - east edge, y = 87.0 to 126.6 um
   * - ``scan_*``
     - south edge, x = 73.2 to 108.5 um
   * - ``clk`` tree in the timing models, latest, SS and FF
     - 303.1 and 193.1 ps
   * - ``clk`` to output at 10 fF, SS and FF
     - 425.2 to 625.8 ps and 236.8 to 334.0 ps
   * - worst slack in the model sessions
     - setup +97.9 ps at SS (1,219.5 ps); hold +9.6 ps at FF, +17.2 ps on the
       paths from inputs, and +32.1 ps at SS
   * - power on the workload at TT
     - 104.5 mW at 820 MHz and 105.9 mW at 850 MHz, static drop at most 1.95%
       and 1.98%
   * - SLVT cells
     - 0 of 56,628
   * - nets in the SPEF
     - 57,844

The project's clock script reads these arrivals of ``clk`` without derates:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - SRAM clock pins
     - Insertion delay
     - Skew
   * - SS
     - 263.4 to 303.0 ps
     - 281.0 to 297.4 ps
     - 303.0 ps
     - 39.6 ps
   * - TT
     - 197.8 to 230.1 ps
     - 212.5 to 228.7 ps
     - 230.1 ps
     - 32.3 ps
   * - FF
     - 159.2 to 188.1 ps
     - 172.6 to 189.6 ps
     - 189.6 ps
     - 30.4 ps

Sign-off's mean arrival at the port registers is 274 ps at SS, 208 ps at TT
and 169 ps at FF, with 20 ps of port skew, about 30 ps earlier at SS than in
revision B, so the chip's registers at the block's interfaces need that much
less delay. In the model sessions, with ideal input edges, the paths from
inputs read at least +17.2 ps of hold at FF (``crd_return[0]``), so the BUFx2
limit on the chip's drivers that revision B needs does not apply to the
derivative. The hold recovery keeps 22 ps of hold margin on those paths in
the flow for that reason (Siljan-TXS plan, section Hold recovery). The
block's own worst hold at FF is +9.7 ps in sign-off, which leaves the 4 to 6
ps that the chip's flat timing can read worse inside a block.

The derivative has its own bumps. Its M9 straps are those of the grid above,
and the bumps are 16 um wide, in rows at y = 14.8, 64.8 and 114.8 um, each
covering two or three straps of its rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres, x
     - Rows, y
   * - VDD
     - 16.18, 66.18, 116.18 and 166.18 um
     - 14.8, 64.8 and 114.8 um
   * - VSS
     - 41.18, 91.18, 141.18 and 191.18 um
     - 14.8, 64.8 and 114.8 um

The figures come from run 38 (``runs/compact_sram_aim.rst``), the layout of
commit ``f877790`` with 1,034 hold cells, and from ``make views
REVISION=compact`` at commit ``a39774a`` on it, whose check passed and whose model sessions print
the worst hold from an input port. The pins, bumps and outline are those of
release 1.3's derivative.
