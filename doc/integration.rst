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

``clk`` is the core clock, 820 MHz in the base revision and 850 MHz in the
faster one. ``pclk`` is the APB clock at 100 MHz and may have any phase or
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
4. Write ``GROUP_LINK`` to give each group of 64 ports its link.
5. For each link, once its MAC is idle and has returned every credit of
   grants sent before the reset, write ``LINK_CREDIT[k]`` with the login
   credit. This enables the link.

Enqueues can start as soon as ``enq_ready`` is high, and exchanges wait until
their port is eligible and their link is enabled. Rates count in bytes per
sweep of 2,048 ``clk`` cycles, so the same register value gives 3.7% more
bytes per second in the 850 MHz revision.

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
   * - enqueue (``enq_*``)
     - 45%
     - 549 ps
     - 529 ps
   * - events (``evt_*``)
     - 40%
     - 488 ps
     - 471 ps
   * - credit returns (``crd_return``)
     - 55%
     - 671 ps
     - 647 ps
   * - grants (``gnt_*``)
     - 50%
     - 610 ps
     - 588 ps
   * - APB (``apb_*``), of ``pclk``
     - 40%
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
twelve. The standard cells' power comes from the sustained workload run of the
testbench and is not measured yet.

Hand-off views
--------------

The hand-off views are built by make from a clean checkout, for both the
820 MHz base and the 850 MHz revision. The flow does not reach routing yet,
so apart from the constraints none of them has been built.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - the routed layout with the SRAM macros merged
     - not built yet
   * - LEF
     - the abstract, with pins and obstructions
     - not built yet
   * - Liberty
     - the block's timing model at the slow and fast corners
     - not built yet
   * - netlist
     - the routed Verilog netlist
     - not built yet
   * - SPEF
     - parasitics of the routed layout
     - not built yet
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes
     - written, in ``constraints/``
