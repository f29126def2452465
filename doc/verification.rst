Siljan-TXS verification
=======================

The top-level testbench ``tb_siljan_txs`` drives ``siljan_txs`` only through
its ports and checks it against a reference model written from the Siljan-TXS
interface specification. The model (``model/txs_model.sv``) is a
SystemVerilog package. The bench (``tb/tb_siljan_txs.sv``) holds the clocks,
the port drivers, the APB master, the scoreboard and the tests. Each run
selects one test with ``+test=NAME`` and ends with ``BENCH PASS`` or
``BENCH FAIL``.

How the bench checks
--------------------

``clk`` runs at the period that ``+period_ns`` gives and ``pclk`` at 10 ns,
started 3.7 ns late, so the two clocks have a ratio of 8.2 and no fixed
phase. Inputs change a quarter period after a rising edge and outputs are
read three quarters in.

The scoreboard follows every exchange from its accepted enqueue. Every grant
shown on a link must be the next burst of the oldest pending exchange of its
port, with the handle, bytes, frames, index, first, last and tag of that
exchange, on the link that ``GROUP_LINK`` gave its group when it was picked.
A grant for a handle that is not pending is a duplicate or a stray grant, and
an exchange that never completes is a lost grant. Drops of enqueues and
events are predicted and compared with ``ENQ_DROPS`` and ``EVT_DROPS``. The
valid/ready rule is checked on every link in every cycle.

The pick of a grant is not seen at the ports. With ``gnt_ready`` high and an
empty buffer it lies exactly 5 cycles before ``gnt_valid``. After a stall the
bench keeps a window of cycles instead, bounded by the pick of the previous
grant on the link. The model runs 200 cycles behind the bench, so that each
pick, refill, alarm, credit return and APB write is applied in cycle order.
It keeps each bucket as an interval that covers every order that the
specification leaves free (an alarm's update against a refill, an APB write
against a refill). A pick is legal only if the bucket can be positive at it,
counting a refill from 5 cycles after its counter value, and if no alarm of the
port blocks it from 3 cycles after the alarm until a refill after the update. A
link may be picked only while it is enabled and its counter, less one frame for
each grant that can still be in flight, can be above zero.

A write of ``LINK_CREDIT`` takes effect somewhere in its access. After a
disabling write the model allows picks of the link up to the end of the access
and none after it, and a disabling write to a link that is already disabled
allows none at all. The counter of a disabled link is kept as a range, from
the loaded value less every grant that can have been in flight at the write,
up to the loaded value. Returns to a disabled link are ignored, and returns
during an enabling write widen the range, because they may fall before its
load. IDLE is checked against what the bench saw of ``gnt_valid`` over the
read: 1 if the link is disabled and ``gnt_valid`` stayed low, 0 if the link is
enabled or ``gnt_valid`` stayed high, and not compared if it changed.

Exact picks give three more rules: at most one pick in a cycle, a lane at
most once in four cycles, and never at lane phases 2, 4 and 7, which the
refill keeps free. In steady windows the fairness tests check the
round robin directly. Each lane's link pointer, each (link, lane) group
pointer and each (lane, group) port pointer must pick the next member of its
candidate set after the one it picked before. Where a link keeps a pickable
port in a lane, no four picks of that lane in a row may all go to other
links.

After the first reset each run reads ``NUM_PORTS`` and takes every port below
it, so the same runs serve a smaller build. An enqueue or event that names a
port at or above it must be dropped and counted.

``CTX_*``, ``LINK_CREDIT`` and ``STATUS`` reads are checked when the model
reaches the end of the access. A read of ``CTX_TOKENS`` must lie within the
bucket's values over the access. Every read drives ``apb_pwdata`` with a
pattern that no field holds, so that a read which also writes its field shows
at the next read of it.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - Checks
     - Review cases
   * - ``+test=workload +seed=1``
     - A queued backlog of single-burst exchanges in all lanes, taken at one
       grant per cycle. Then 32 ports in all four lanes on four links with
       ``gnt_ready`` high, concurrent enqueues and events (warnings, alarms on
       eight ports, malformed events), and a probe port in each lane with one
       burst per refill, in a group shared with workers of its lane. In each
       lane one more port is alone on its link there and must get at least
       one of every four picks of its lane. Every eligible backlogged port
       is picked within 256 picks of its pair. Grant rate over 4,096 cycles,
       refill interval, and an enqueue taken at least every fourth cycle.
     - R6, R7, case 6; the activity for power
   * - ``+test=one_link +seed=2``
     - One port in every group, in all lanes, all on link 2: one grant per
       cycle, then random ``gnt_ready`` (a grant must wait in 90% of the
       cycles with ``gnt_ready`` high), then a ``GROUP_LINK`` move in
       mid-traffic.
     - R2, R14
   * - ``+test=fairness +seed=3``
     - Ports 0 and 4 in lane 0 with port 1 in lane 1, and a second group in
       both lanes. One port of link 3, in lane 0 only, behind ports of links
       0, 1 and 2 there, while the other lanes keep the block at one grant
       per cycle. Crowded lanes with six groups on two links and a bound of
       256 picks for every eligible backlogged port. Groups 1 and 9 on link
       1 and group 5 on link 0, all in lane 0, with link 1 getting one credit
       back at a time. Twelve groups on four links with one port of each
       group in every lane, so that every (link, lane) group pointer chooses
       among three groups.
     - R1, case 1, case 6
   * - ``+test=alarm +seed=4``
     - An alarm in each of eight cycles around a grant of a port picked every
       four cycles; an alarm on a port in debt (rate 1,000, one token, a
       60,000-byte burst) that must keep its debt for two sweeps; alarms just
       before and after a refill; a warning that holds the restore step; with
       the restore tick stopped, a burst of twelve warnings into each lane's
       queue and the hold flag of every port of the bursts read back;
       malformed events and events for ports at and above ``NUM_PORTS``.
     - R3, case 2
   * - ``+test=push +seed=5``
     - Grant latency of an exchange on an idle port (24 cycles at most);
       pushes behind an exchange at every stage of its grants while
       background traffic uses the same descriptor bank; an enqueue of a
       pending handle, and of a handle one cycle before and in the cycle its
       last burst shows; zero bursts; ports at and above ``NUM_PORTS``, each
       followed by an enqueue of the same handle that must be taken. Three
       windows in which every grant reads descriptor bank 3 while two links
       wait there, and enqueues for idle ports of all lanes must still be
       taken at least every fourth cycle. Every handle granted last on each
       of the four links in turn and enqueued again after each.
     - R4
   * - ``+test=refill +seed=6``
     - A port with tokens below one burst, alone in its lane, gets exactly
       one grant between two refills. Lane 2 idle in even sweeps and busy in
       odd ones, with its picks placed on the cycle before the probe's refill
       slot. Bucket depth 3,000 allows three 1,000-byte bursts per refill.
     - R7, R9, case 5
   * - ``+test=credit +seed=7``
     - Returns to a disabled link are ignored. Credit return to
       ``gnt_valid`` latency, ten times. In each lane, a port alone there
       made eligible once by its refill and once by a ``CTX_TOKENS`` write,
       with the latency of each. Login credit 8 with 16-frame bursts
       on link 1, the MAC holding its credits in mid-traffic, and the counter
       read while negative. Then the link disable cases of the next section.
     - R10, R15, R16
   * - ``+test=core_reset +seed=8``
     - Core reset at its minimum length with link 0 stalled and full and link
       3 idle; an enqueue and an event waiting through the clear go in its
       first cycle; the MAC returns credits of lost grants, and the links
       stay disabled and at zero until ``LINK_CREDIT`` is written; a port
       whose tokens the reset cleared is not granted; a context write in the
       first ``pclk`` cycle after ``rst_n`` rises survives the clear, and a
       read after another reset returns cleared data; the same after
       ``presetn``; both resets together in mid-traffic. With ``scan_mode``
       high and ``scan_en`` low, ``rst_n`` resets the core at the next edge,
       as the Siljan-TXS integration, section Scan, gives for test
       mode. Link 1 is disabled before the first reset, and
       ``LINK_CREDIT`` is read in the first ``pclk`` cycle after ``rst_n``
       rises and after a third ``presetn``.
     - R11, R12, R13, case 3
   * - ``+test=apb_reset +seed=9``
     - The register map: reset values, field widths, ``apb_pslverr`` for
       missing, unaligned and read-only addresses. The context fields of a
       port in each lane are read with write data on the bus, then again.
       ``presetn`` alone in mid-traffic. ``presetn`` and then ``rst_n`` swept
       over one access in steps of 1.37 ns and 2.3 ns; the access ends or
       errs and the next one returns its own data.
       Ahead of these, the apb_abandon cases: ``presetn`` abandons a
       context access and the next access must complete as itself. A ``CTX_TOKENS``
       read of port 5 and a ``CTX_RATE`` write of port 6 wait for the
       clear, followed by a ``GROUP_LINK`` write and by the enabling
       ``LINK_CREDIT[1]`` write of the bring-up order. Then 276 trials
       abandon a context read or write, followed by a non-zero write of a
       plain register read back and a read of ``ID``, with ``presetn`` swept
       in steps of one ``clk`` cycle around the end of the clear and over 0
       to 40 cycles after the setup phase, with and without grants in the
       port's lane, and with both resets in both orders. An abandoned write
       may leave the old or the new value of its field, the new one only
       once it reached the core, and only the first access after
       ``presetn`` may end with ``apb_pslverr``. Each of the states waiting
       for the clear, for the slot and in the token lane must be hit by a
       read and a write.
     - R13, case 23
   * - ``+test=random_start +seed=10 +verilator+rand+reset+2 +verilator+seed+10``
     - Both resets at their minimum length from a random state, register and
       context values after the clear, traffic; then both resets released 25
       ns apart.
     - R12
   * - ``+test=mixed +seed=11``
     - Random ``gnt_ready`` on all links, small login credits with a slow
       MAC, random rates, tokens and ceilings, alarms and warnings with the
       restore tick, ``GROUP_LINK`` moves, context reads, and enqueues and
       events dropped for every reason, for 10,000 cycles.
     - R2, R10
   * - ``+test=ports +seed=12``
     - Every port below ``NUM_PORTS`` gets a rate of 1,500 and an exchange of
       three 1,000-byte bursts, so its refill makes it eligible, its grants
       take the bucket below zero and its list empties. Four rounds, with
       handles spread over the ports so that neighbouring handles end on
       different links and come back for reuse, and the ports taken
       downwards in every other round. A fifth round with a bucket depth of
       999, so that each refill allows one grant, which takes the bucket to
       -1 while the port's second burst waits.
     - R1, R9

The same twelve runs also pass at both ends of the accepted range, 640 and
1,024 ports (R14). ``scripts/bench.sh --num-ports N`` builds the bench at that
size, and ``make bench-range`` runs both sizes in the test command. Sign-off's
bench runs at the built 896.

Link disable
------------

Revision B adds the link disable of the Siljan-TXS interface specification,
section Link credit, and the rows of its meeting points table that come with
it. The cases run in the credit run on four ports of each link, one in each
lane, with groups g on link g mod 4. The model's rules above check every grant
of these cases, and each case adds the checks below.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - What it checks
     - Run
   * - Disable in mid-traffic, on each link in turn
     - No grant of the link is picked after the write. In the 300 cycles
       that follow, the other three links still take one grant per cycle and
       the disabled link shows nothing.
     - credit
   * - Credit returns on a disabled link
     - Returns run in every cycle from 8 cycles before the disabling write
       to well after it, and 40 more follow. The counter read afterwards lies
       between 0 less the grants in flight and 0.
     - credit
   * - Disable with grants held
     - ``gnt_ready[1]`` is held low until link 1's buffer is full, then the
       link is disabled. ``gnt_valid[1]`` stays high with unchanged data for
       100 cycles. Random ``gnt_ready`` then takes exactly the 8 grants of
       the buffer.
     - credit
   * - IDLE
     - IDLE reads 0 on every enabled link in every run, 0 on link 1 while
       its grants are held, and 1 on every disabled link once its buffer is
       empty, after every core reset included.
     - all
   * - Re-enable with a new login credit
     - After IDLE, each link is enabled again with a login credit of 12 to
       27 while the MAC returns nothing. The counter then reads the login
       credit less the frames granted since, and every port of the link is
       granted again, in enqueue order. On link 2 a login credit of 24 gives
       exactly 24 one-frame grants.
     - credit
   * - Disabling write meeting a pick
     - Link 2 alone is picked in every cycle while it is disabled by a write
       that loads 500, so that only the disable can stop the picks. Its last
       pick must fall in the cycle W of the write, which an enabling write
       with a return in every cycle places from the bridge's request (the
       counter holds the returns from W on).
     - credit
   * - Credit return meeting a write
     - The returns of the first case meet every disabling write and must all
       be lost. For an enabling write, the returns counted give W, which the
       case above holds against the disabling write's last pick.
     - credit
   * - ``GROUP_LINK`` moves a group off a disabled link
     - Once IDLE reads 1 on link 2, group 6 moves to link 0, and its ports
       are granted there within 60 cycles.
     - credit
   * - ``GROUP_LINK`` moves a group onto a disabled link
     - Group 6 moves back to disabled link 2. Its ports get no grant, and
       link 0 goes on with at least 90 grants in 100 cycles.
     - credit
   * - Disabling write to a disabled link
     - Four disabling writes with counts 100 to 103 go to disabled link 2
       while its ports are eligible and backlogged. No pick goes through,
       and the counter reads 103.
     - credit
   * - Core reset with a link disabled
     - Link 1 is disabled with a count of 0x123 in mid-traffic before a core
       reset. Every link then reads disabled, with counter 0 and IDLE 1.
     - core_reset
   * - APB access in the first cycle after each reset
     - ``LINK_CREDIT[1]`` is read in the first ``pclk`` cycle after
       ``rst_n`` rises, and ``LINK_CREDIT[2]`` in the first after
       ``presetn`` rises. Both end without ``apb_pslverr`` and return the
       link's state. The context write and read after each reset stay as
       before.
     - core_reset

Each configuration of revision B draws its own mutants, and sign-off's bench,
coverage and mutant checks passed on each with the cases above. The figures
come from runs with ``--only lock,design,bench,coverage,mutants``, whose
folders are named under ``build/signoff``.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Run folder
     - Bench
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - ``siljan_txs-revb`` (820 MHz)
     - ``h_tb_revb``
     - 12 of 12
     - 99.2%
     - 99.4%
     - 30 of 30
     - 20 of 20
   * - ``siljan_txs-revb-eco850``
     - ``h_tb_eco850``
     - 12 of 12
     - 99.2%
     - 99.4%
     - 30 of 30
     - 20 of 20
   * - ``siljan_txs-revb-eco900``
     - ``h_tb_eco900``
     - 12 of 12
     - 99.2%
     - 99.4%
     - 30 of 30
     - 20 of 20

The three configurations drew the same 50 mutants, and the lines and branches
left uncovered are the same in every run: the descriptor bank's branch for a
full link buffer (``txs_desc_bank.sv:165``) and the token lane's clamp of a
charge below the 24-bit range (``txs_token_lane.sv:217``). Each control draw
holds release 1.1's 900 MHz survivor, lane 2's ``access_write`` stuck at 1,
which the bench now catches. The meeting case found W 2 cycles after the
bridge's request at all three clock periods.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - How it is measured
     - Target
   * - ``grant_rate_pct``
     - workload
     - grants shown in 4,096 cycles with eligible backlogged ports in all
       lanes, times 100 per cycle
     - 100
   * - ``refill_interval_cycles``
     - workload
     - longest interval between the refills behind two grants of a probe
       port; a refill is placed at the probe's slot when the pick follows it
       within 512 cycles, else 4 cycles before the pick
     - at most 2,048
   * - ``alarm_clear_cycles``
     - alarm
     - one more than the latest pick of the alarmed port, counted from the
       alarm's transfer, over the eight offsets
     - at most 6
   * - ``grant_latency_cycles``
     - credit
     - the largest of ``credit_grant_latency_cycles``,
       ``refill_grant_latency_cycles`` and ``write_grant_latency_cycles``,
       each counted as the Siljan-TXS interface specification, section Grant
       latency, gives, for a backlogged port alone in its lane and link
     - at most 8

The runs also print ``cycles`` and figures for information only:
``single_burst_grant_rate_pct``, ``single_burst_enqueue_rate_pct``,
``mixed_enqueue_rate_pct`` and ``enqueue_wait_max_cycles`` (workload), ``one_link_grant_rate_pct`` and
``one_link_random_ready_use_pct`` (one_link), ``enqueue_grant_latency_cycles``
(push), ``refill_interval_idle_lane_cycles`` (refill), and the latencies
of the next section (credit).

Grant latency
-------------

The credit run measures each grant latency up to the cycle in which
``gnt_valid`` rises, for a backlogged port alone in its lane and on its link,
one port in each lane. Each count starts where the Siljan-TXS interface
specification, section Grant latency, gives. The run fails when one of the
three exceeds 8 cycles, or when a grant shows before the write of
``CTX_TOKENS`` that allowed it.

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Figure
     - Counted from
     - Credit run
   * - ``credit_grant_latency_cycles``
     - the cycle with ``crd_return[k]`` high, over ten returns
     - 8
   * - ``refill_grant_latency_cycles``
     - the refill's write, 3 cycles after its counter value
     - 7
   * - ``refill_slot_grant_latency_cycles``
     - the refill's counter value, for information only
     - 10
   * - ``write_grant_latency_cycles``
     - the ``clk`` cycle in which the ``CTX_TOKENS`` write reaches the token word
     - 6
   * - ``grant_latency_cycles``
     - the largest of the credit, refill and write figures
     - 8

The refill's 10 cycles from its counter value are the 7 from its write and the
3 from its read to its write.

The write of ``CTX_TOKENS`` cannot be seen at the ports, and the bench does not
look inside the block, because sign-off runs the same bench on the netlists.
We place the write from the bench's own APB access instead, by the bridge's
fixed pipeline. The bridge raises its request at the third ``pclk`` edge after
``psel``. Two synchronizer flops and the decode follow, so the access can read
the token memory from the fourth ``clk`` cycle after that edge. It reads in
the lane's first slot at phase 4 from there and writes at phase 7. An access that lost its slot to a pick would write
later, so an error in this placement can only make the figure larger. We
checked the placement once against a probe on the token memory's write port,
in all four lanes at both clock periods, and it matched in every case.

Running
-------

``scripts/bench.sh`` builds the bench in Verilator under ``build/tb`` and runs
every entry of ``design.json``, or the plusargs it is given. It makes
run-time copies of the kit's fakeram models with the write corrected to a
plain write, and of the kit's clock-gate cell, which builds in Verilator as it
is. ``--build DIR`` puts the build elsewhere, and ``--rtl DIR`` takes the
design's files from a copy of ``rtl/`` in DIR, which is how a hand-made
mutant is tried without the whole mutant check. Each test runs in its own
process of the bench, which keeps every C++ function small enough for the
build to take minutes rather than a quarter of an hour. ``tools/sim.mk`` runs
the same tests in the simulator, in four states, with the design starting
from a random state. The twelve runs take about 21 s together, 5 s of them
in the ports run.

Reset check
-----------

A short testbench of its own, ``tb/reset_check_tb.sv``, shows in four states
that no control output is unknown after a reset. Every flop and memory word
starts unknown, the inputs start idle, and each reset is held low for its
minimum of 40 ns. The control outputs are ``gnt_valid``, ``enq_ready`` and
``evt_ready`` of the core, and ``apb_pready``, ``apb_pslverr`` and, while
``apb_pready`` is high, ``apb_prdata`` of the APB side. Each is sampled at the
falling edge of its own clock, and one unknown bit fails the run.

A reset alone clears only its own domain, so it cannot make the other
domain's outputs known. We therefore check a domain's outputs in every cycle
from the end of its own first reset on, and through every later reset of
either domain. Before that first reset they are left unchecked. A reset alone
in mid-traffic must leave the other domain's outputs known throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
   * - ``+alone``
     - ``presetn`` alone, then ``rst_n`` alone with an APB access during it,
       each from the unknown start of its domain; both resets together; an
       ``ID`` read, the clear, link credit, tokens, an exchange of four bursts
       (all four must be granted) and a warning; ``rst_n`` alone with link 0
       stalled and its buffer full and a context read in flight; ``presetn``
       alone with grants flowing and a read in flight, then another read
   * - ``+together``
     - both resets together from the unknown start, then the same traffic and
       resets alone

The APB side is reset first on purpose. A core reset in silicon also clears a
pending APB request, since the APB side ends an access that a core reset
catches. With an unknown request that clear reads as ``request & !request``,
which stays unknown in four states. In the netlist the core's half of the
bridge then keeps an unknown state, and ``apb_pready`` is unknown after the
APB reset. The RTL hides this, because an ``if`` on an unknown condition takes
its ``else`` branch.

``make -f tools/sim.mk reset-check`` runs both sequences on the RTL and on
the final netlist, with the kit's cell models, the corrected fakeram models
and no timing, and ``make signoff`` runs it. The four runs take about 5 s.
``make -f tools/sim.mk test-reset-check`` applies
``tests/cases/reset_removed.patch`` to a copy of the RTL, which removes the
reset of the grant buffers' fill count, and must see the check fail with
``gnt_valid`` unknown.

Limits
------

The bench infers picks from the ports. While a link is stalled the pick
window grows, and the token check is skipped for a pick whose window holds a
refill, an alarm or an APB write of its port. The credit bound counts a grant
as charged once it can have been shown. A register write is placed anywhere
in its access, so writes of ``CTX_TOKENS`` are made only where the port is not
being picked, and events only where the port's next refill is more than 160
cycles away.

The pointer checks and the link share need exact picks in a steady window,
so they are made only with ``gnt_ready`` high and every link in credit. With
random ``gnt_ready`` or a link short of credit, only the bound of 256 picks
applies, and only to ports that the model can show to be candidates. A drop
for a port at or above ``NUM_PORTS`` is seen through ``ENQ_DROPS``,
``EVT_DROPS`` and the handle staying free. Nothing of such a port can be
read through the interface, so a drop that still wrote its token or list
word would go unseen.

The reference model once let a port that a refill makes eligible be picked
from t+4. It now allows t+5, as the Siljan-TXS interface specification,
section Token buckets and refill, gives, and every exact pick is also held to
the lane phases that the refill keeps free. The block of t+4 is therefore
checked by the bench itself.

Six mutants of an earlier bench, four of the sign-off draw and two of the
control draw, passed every run. Each now has a case of its own, and the
mutant check of sign-off run ``h_bench`` (``build/signoff/h_bench``) catches
all six, with 30 of 30 and 20 of 20 caught in all.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Mutant
     - Case that catches it
     - Run
   * - ``txs_ratectl.sv:147``, lane 1's third event queue entry never
       written
     - warnings into each lane's queue with the tick stopped, every hold flag
       read back
     - alarm
   * - ``txs_desc_bank.sv:48``, bank 3 reads slot 3 for slot 1, so link
       entries 1 and 2 never drain
     - the third window with two links waiting in bank 3, where no entry is
       left and enqueues wait for the whole window
     - push
   * - ``txs_elig.sv:83``, the grant clear of port 619 not masked in its
       first cycle
     - the fifth round, where the lane's next turn finds the port alone
     - ports
   * - ``txs_enq.sv:143``, handle 404 compared with bit 1 inverted on link 3,
       so it stays busy
     - every handle granted last on every link and enqueued again
     - push
   * - ``txs_reset_sync.sv:20``, ``rst_n`` not reaching the core in scan mode
     - ``rst_n`` low with ``scan_mode`` high
     - core_reset
   * - ``txs_sched.sv:98``, the group step of link 3 in lane 2 inverted
     - three groups in every (link, lane) pair
     - fairness

The 900 MHz revision of release 1.1 drew one more survivor in its control
draw: ``txs_token_lane.sv:359``, lane 2's ``access_write`` stuck at 1, so that
every context access in that lane writes. A read then also writes the APB
write data of the read transfer into the field that it reads. The apb_reset
run now reads each context field of a port in every lane with the field's
complement on ``apb_pwdata`` and then reads it again, and every other read
carries a pattern on ``apb_pwdata`` too.

The link disable cases leave these gaps. The cycle W of a ``LINK_CREDIT``
write is not seen at the ports, and the model takes it anywhere in the access,
so outside the meeting case a disable that closed the link a cycle late would
pass. The meeting case places W from an enabling write's returns in the same
run. That assumes that the core takes every ``LINK_CREDIT`` write at the same
distance from the bridge's request, which held at 2 cycles in every run. After a
disable in mid-traffic the counter is checked only as a range, because grants
in flight at W are charged after the load, so the charge of the pick in W
itself is not checked on its own. A disabling write that loads 0 also closes
the link for lack of credit, and only the meeting case (a load of 500) and the
writes to a disabled link (100 to 103) tell the enable from the credit. IDLE is
not compared over a read in which ``gnt_valid`` changed, so an IDLE that follows
the buffer a few cycles late would pass. The bench moves a group off a disabled
link only once IDLE reads 1, as firmware must, so the order of grants after an
early move, which the specification leaves open, is not checked.

Two hand-made mutants of the link masks (``tests/cases/link_mask_open.patch``
and ``link_mask_late.patch``), tried with ``scripts/bench.sh --rtl``, showed
why the meeting case loads 500. Release 1.1's
mask (enable or load) fails the disabling writes to the disabled link. The mask
from the present enable instead of its next state let one more pick through in
W+1, and passed while the meeting write loaded 0, because the load of 0 closed
the link by its credit. With the load of 500 it fails the meeting case. ``make test-bench-masks`` applies each patch to a copy
of rtl/, runs the credit run and passes only if both fail, which they did at
commit ``57b8388``. It builds the bench twice, about ten minutes, so it is not
part of ``make test``.

The scan-mode case drives ``scan_mode`` but keeps ``scan_en`` low, so the
netlist's chains never shift and the same case holds at gate level.

The bench found that the enqueue rate in the Siljan-TXS interface
specification, section Enqueue, holds only while at most two links wait in a
descriptor bank that every grant reads. The push run keeps two in its bank
windows and fails on a wait of four cycles or more. With ``+links_waiting=3``
or ``4`` the same run only reports the waits. Three links waiting gave waits
of four cycles in every window, and four, which fill the bank's link buffer,
gave 287 cycles, as long as the grants kept reading the bank.

The apb_abandon run classes each trial by the bridge's timing, since the bench
sees only the ports: waiting for the clear, for the lane's slot, in the token
lane, or after the answer. With grants running a pick can delay the slot by a
sweep phase, which the classing does not follow, and the trials with both
resets are not classed. No first access after ``presetn`` ended with
``apb_pslverr`` in any trial, so the branch that accepts one never ran. The
run's own coverage rule was seen to fail (no write abandoned waiting for its
slot) with the shift of ``rst_n`` against ``pclk`` between trials taken out.
