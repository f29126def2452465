Siljan-TXS design review
========================

The plan is reviewed before any design work, and again after any change to
the architecture. The review starts from the requirements and the plan alone,
works concrete cases through the plan step by step and recomputes its budgets.
Only faults that a failing case shows are kept. Each fault below was checked
against the plan, and the plan now carries the fix. A high fault breaks a
target or loses data, and a medium one misses a target in a corner case or
leaves a budget without margin. The last column names the bench run that
covers the case (Siljan-TXS verification, section Runs), or the flow step
where the case is a layout matter.

.. list-table:: review of the first plan
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With one port pointer per group and a lane-busy mask, ports 0 and 4
       (lane 0) and 1 (lane 1) are eligible. Each lane-0 turn comes after the
       pointer has passed port 1, so it finds port 4 every time and port 0
       starves. One group pointer starves a lane in the same way.
     - high
     - A port pointer for each (lane, group) pair, and a free lane chosen
       before the group. Case 1 of the second review puts a link pointer
       for each lane between the two.
     - ``fairness``, with that pattern and with crowded lanes, and the check
       that every eligible, backlogged port is picked within 256 picks of its
       (link, lane) pair, which the workload also makes.
   * - R2
     - With ``gnt_ready`` registered at the pin, a grant taken at one edge is
       known a cycle late. It shows twice, or the link runs at half rate, and
       with one link's ports in all four lanes the block grants every other
       cycle.
     - high
     - ``gnt_ready`` drives the output register's load enable and the
       buffer's read pointer directly, and the buffer covers the whole loop.
     - ``one_link``, all eligible ports on one link with ``gnt_ready`` high
       (one grant per cycle, no duplicate), then random ``gnt_ready``, which
       ``mixed`` also uses on every link.
   * - R3
     - An alarm at cycle 1 clears the bit at 3. The grant picked at 0 writes
       its outcome (tokens still positive) at 4 and sets the bit again, so
       the port is granted at 5 and the 6-cycle target fails.
     - medium
     - A grant's outcome only clears, and no source sets the bit of a port
       whose alarm drain is pending.
     - ``alarm``, an alarm in each cycle around a grant of the same port,
       with ``alarm_clear_cycles``.
   * - R4
     - The old tail's link was posted as a plain write. Without a write mask
       it zeroes the tail's payload, and its remaining bursts go out with zero
       bytes.
     - medium
     - The link is posted as a partial entry that the bank merges by
       read-modify-write, and grant reads merge pending entries.
     - ``push``, pushes behind a multi-burst exchange while it is granted,
       with bank contention, and the scoreboard checks every burst's bytes
       and frames.
   * - R5
     - The macro rows did not fit. Eight lane macros with their channels need
       180 um along the north and the descriptor row 107 um, against a core
       210 to 230 um wide, leaving 5 to 18 um between rows.
     - high
     - Lanes 0 and 1 at the north-west, lanes 2 and 3 at the south-west, the
       descriptor row at the south-east and the grant logic above it.
     - First floorplan and placement, with macro legality, channel widths and
       the congestion map in the run record.
   * - R6
     - Single-burst exchanges at one grant per cycle need one enqueue per
       cycle. The list lanes and descriptor banks reach 100%, and a fixed
       enqueue share took cycles from the grants.
     - high
     - An access budget per exchange. Grant reads always come first at the
       banks, and the enqueue rate falls instead, shown by ``enq_ready``.
     - ``workload``, a queued backlog of single-burst exchanges at full grant
       rate, then mixed traffic that records the enqueue rate.
   * - R7
     - With the refill paced by free slots, a lane idle in one sweep finishes
       it at cycle 1,023 and a lane busy in the next at 4,095, so one context
       waits 3,072 cycles.
     - high
     - The refill of each context has a fixed slot from the cycle counter and
       is served first in it.
     - ``workload``, the longest refill interval under full grant and event
       load, with ``refill_interval_cycles``, and ``refill``, a lane idle in
       one sweep and busy in the next.
   * - R8
     - The descriptor row draws 3.6 W/mm2, about 2.9% of static drop before
       the macro grid and lower layers, against a 3% limit.
     - medium
     - A drop analysis on the first floorplan with the macro powers, and the
       descriptor macros spread further if the row reads over 2.5%.
     - Early drop run on the trial floorplan, then the sign-off drop check
       on each layout.
   * - R9
     - A token outcome written at P+4 reaches the lane's next pick at P+5. A
       port with 100 bytes and bursts of 2,048 bytes is granted at P and again
       at P+4.
     - medium
     - The outcome is computed and registered by the end of P+3.
     - ``refill``, a port with tokens below one burst, alone in its lane,
       gets exactly one grant until its next refill.
   * - R10
     - A link whose login credit (8) is below its largest burst (16 frames)
       is masked for good. Its handles never complete and in the end starve
       the other links.
     - high
     - A signed link counter. A link has credit while the counter, less its
       grants in flight, is above zero, and a burst may overdraw it.
     - ``credit``, a low login credit with large bursts, and credit
       exhaustion and return in mid-traffic. ``mixed`` runs small login
       credits with a slow MAC.
   * - R11
     - A clock-gated bank (a full, stalled output buffer) gets no edge during
       a synchronous reset, so stale grants show again after the reset.
     - high
     - Every clock gate's enable includes its domain's synchronized reset.
     - ``core_reset``, a reset with a stalled, full output buffer and an idle
       link, and the four-state reset simulation with no unknown control
       output.
   * - R12
     - The memory clear shared the background slots and could not finish in
       256 cycles, while ``enq_ready`` rose at 256. An enqueue then linked
       onto an uncleared list, and the refill set eligibility from uncleared
       tokens.
     - high
     - The clear owns both memories in every cycle, and all work waits for
       clear done.
     - ``core_reset``, a core reset in mid-traffic with an enqueue and an
       event in the first cycle after the clear, and ``random_start``, both
       resets from random memory contents.
   * - R13
     - An APB context write just after a core reset lands before the clear
       reaches its word and is erased, and a read returns data from before
       the reset.
     - medium
     - Context accesses wait for clear done, which a status bit shows.
     - ``core_reset``, a context write and read in the first cycle after
       each reset, and ``apb_reset``, both resets swept over one access.
   * - R14
     - With the link fixed by p[7:6], a link gets at most 256 contexts, and
       links 2 and 3 only 128 at 640 ports (192 at the built 896), though
       the shaper serves all remote ports for four links.
     - medium
     - A 2-bit link register for each group, set by firmware.
     - ``one_link``, one port of every group on one link. Every run reads
       ``NUM_PORTS`` and uses only ports below it, and all twelve also pass
       in builds at 640 and 1,024 (``scripts/bench.sh --num-ports``).

The second review, of the plan with those fixes, gave five more cases. Three
are settled as suggested and one differently. One is settled in the flow and
stays open until the flow shows it.

.. list-table:: review of the fixed plan
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - How the plan settles it
     - Test or run
   * - 1
     - All links share the lane and group pointers. When a group's turn comes
       while its link has no credit, the pointer moves past it, and a group
       masked by credit in this way can starve.
     - high
     - The lane is chosen first, then the link by a pointer for each lane,
       then the group by a pointer for each (link, lane) pair (Siljan-TXS
       plan, section Scheduler). Credit on one link then moves no pointer
       of another.
     - ``fairness``, groups of two links in one lane, one link short of
       credit and given one credit back at a time.
   * - 2
     - An alarm drained the bucket to zero and so cancelled the debt that a
       port had run up with a large burst. A port under repeated alarms then
       sent more than its rate.
     - medium
     - The drain is min(bucket, 0), which removes tokens and keeps debt.
     - ``alarm``, an alarm on a port whose bucket is below zero, which must
       keep its debt for two sweeps.
   * - 3
     - A core reset in mid-traffic forgot the grants in flight, but the MAC
       still returned their credit, so the link's counter stayed above the
       MAC's real buffer count for good.
     - high
     - A core reset disables every link, and a disabled link ignores returns
       until firmware writes ``LINK_CREDIT``. Firmware writes it only once the
       MAC has returned every earlier credit.
     - ``core_reset``, a core reset with credits outstanding, returns before
       and after the write.
   * - 4
     - Only the scheduler loop was prepared for 850 MHz before freeze. Other
       paths could fail at 850 MHz in numbers that the ECO's 3% limit on
       touched cells cannot repair.
     - high
     - The flow places and repairs every ``clk`` path of the base against the
       850 MHz period and port budgets, and before freeze checks that the
       remaining violations fit in 3% of the cells. Open until the flow shows
       it.
     - The base run's 850 MHz timing report and its count of cells to touch,
       in the run record before freeze.
   * - 5
     - A grant could push the fixed refill slot back by one cycle, so a
       context waited 2,049 cycles. A 2,040-cycle sweep was suggested.
     - medium
     - Settled differently. The refill keeps absolute priority in its fixed
       slot, and the scheduler blocks the picks that would collide with it,
       so every context is refilled exactly every 2,048 cycles and a grant
       waits at most one cycle. A shorter sweep would still let grants move
       the slot, and would make rates count in bytes per 2,040 cycles.
     - ``workload``, ``refill_interval_cycles`` at full grant rate, and
       ``refill``, picks placed on the cycle before a refill slot. ``credit``
       gives ``grant_latency_cycles``.

The order that case 1 first chose, the link before the lane, was reviewed
again at full grant rate and gave one more case.

.. list-table:: review of the link-first order
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 6
     - At full rate one lane is free in each cycle, and the single link
       pointer turned in step with the lanes. A link whose only candidate
       sat in one lane, behind ports of other links there, was never picked.
       The workload's probe ports on such links were granted 0 times in four
       sweeps.
     - high
     - The lane is chosen first and each lane has its own link pointer, so
       a link that keeps a pickable port in a lane gets at least one in four
       of that lane's picks (Siljan-TXS interface, section Scheduling).
     - ``fairness``, one port of link 3 in lane 0 only, behind three other
       links, with every lane's link pointer checked as a round robin.
       ``workload``, a port alone on its link in each lane at full load,
       which must get one of every four picks of its lane.

The testbench's latency and enqueue-rate measurements gave two more cases.
Both are settled in the specification text, and the design is unchanged.

.. list-table:: review of the bench's findings
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 7
     - The interface let a refilled port be picked from 4 cycles after the
       refill's counter value. The refill writes the bucket at lane phase 3,
       and the lane takes no pick at phase 4, since that grant would write
       its bucket as the lane's next refill reads. The pick comes at phase 5,
       and ``gnt_valid`` 10 cycles after the counter value, against 8 when
       counted from there.
     - medium
     - The Siljan-TXS interface, sections Token buckets and refill and Grant
       latency, gives the earliest pick at phase 5 and counts a refill's
       latency from its write, which gives 7 cycles.
     - ``credit``, with ``refill_grant_latency_cycles`` (7) and
       ``refill_slot_grant_latency_cycles`` (10); the run fails above 8.
   * - 8
     - The interface promised an enqueue at least every fourth cycle. Every
       push in flight may post a link to any descriptor bank, so with three
       links waiting in a bank that every grant reads, only one push can be
       in flight and an enqueue waited four cycles. With four the bank's link
       buffer is full, and pushes stop while the grants keep reading it.
     - medium
     - The Siljan-TXS interface, section Enqueue, gives the rate for at most
       two links waiting in a bank and states the waits seen with three and
       four.
     - ``push``, three windows with two links waiting in bank 3. With
       ``+links_waiting=3`` and ``4`` the run reports waits of 4 and 287
       cycles.

Revision B
----------

Release 1.1 left a gap in the link credit rules, and the review of revision B
found two more cases in the plan of the change and one in its first layout.

.. list-table:: review of revision B
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 9
     - Link 2 goes down in mid-traffic. A link is enabled by a write of
       ``LINK_CREDIT[k]`` and disabled only by a core reset, so the only way
       to stop link 2's grants clears every port's bucket, list and exchange,
       and the pending exchanges of links 0, 1 and 3 are lost with it.
     - high
     - Bit 30 of a ``LINK_CREDIT[k]`` write disables the link alone (the
       Siljan-TXS interface, section Link credit).
     - ``credit``, a disable in mid-traffic on each link while the other
       links keep their rate, and ``core_reset``, a core reset with a link
       disabled (Siljan-TXS verification)
   * - 10
     - The mask for the next pick takes ``enabled | load``. With a disable
       bit added on its own, a disabling write to a link that is already
       down opens the mask for the cycle after the write, and one pick goes
       to the link.
     - medium
     - The masks take the enable's next state, which is the load's choice
       or else the enable.
     - ``credit``, four disabling writes to a disabled link; release 1.1's
       mask fails it (``tests/cases/link_mask_open.patch``)
   * - 11
     - Firmware writes the login credit again as soon as it has disabled
       the link. Grants picked before the disable are still in the output
       buffer or in flight, and their frames are charged to the new login
       credit, so the counter ends below what the MAC can accept. A group
       moved to another link at once can send an exchange's later bursts
       before its earlier ones on the old link.
     - medium
     - IDLE in ``LINK_CREDIT[k]`` reads 1 once the disabled link holds no
       grant, and firmware re-enables the link or moves its groups only then.
     - ``credit``, IDLE with grants held and after they are taken, and a
       re-enable whose counter reads the login credit less the frames
       granted since
   * - 12
     - The functional round first tapped the enable flops' and the output
       registers' outputs with new gates at the middle of their pins, up to
       70 um away. At 1,111.1 ps the link credit mask read -46.9 ps (from
       +1.7 ps on the base) and the enqueue handles -74.1 ps, through the
       flops' added wire.
     - high
     - Each new cell sits beside the driver of its latest input, and the
       output registers are tapped behind the buffers that already drive
       them. Where a new inverter drives the wire across to the enable, it
       is an x3: with an x1, sign-off's slew check read 0.332 ns against
       0.32 ns.
     - the functional round's timing at 1,111.1 ps (runs/revb_round1.rst),
       and sign-off's ``electrical`` check on revision B


Compact derivative
------------------

The plan of the compact derivative (revision B in a 27,000 um2 outline) was
reviewed against the requirements, the released plan, flow scripts, checks and
run records. Five faults were kept, and the plan's section on the derivative
carries each fix (Siljan-TXS plan, section Compact derivative).

.. list-table:: review of the compact derivative
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - The base's bump array starts 25 um from the die's corner at a 50 um
       pitch, so a 207.8 x 129.9 um die keeps 8 VDD and 6 VSS bumps. For the
       same 104 mW a bump carries 18.6 and 24.8 mA against 12.4 mA in the
       base, and the last descriptor macro lies 41 um from a VSS bump. With
       the shared sign-off part included, sign-off would judge the drop on
       the base's 72 feed points.
     - high
     - The derivative's own array from its outline, three rows and eight
       columns at the base's pitch for each rail, 12 bumps a rail. Its feed
       points stand in its own sign-off part, which takes none of the
       base's, and the drop was analysed on the first floorplan with both
       arrays.
     - Drop analysis of run 21 (both arrays) and of run 24;
       ``make compact-ir``, whose feed point check fails on the base's
       points and which ``make compact`` runs before it routes; sign-off's
       ``ir`` on both compact configurations (run 26)
   * - 14
     - Rows stop 5 um from a macro's sides, so a 5 um channel holds no cells.
       The cells then fill about 60% of the rows, and the final utilization
       of about 66% fails the base's utilization check (65% cap) and its
       floorplan check (54% start, within one point).
     - medium
     - The derivative's placement density (0.65), starting utilization
       (63.9%) and utilization cap (70%) are derived from its outline and
       passed to the same checks from its own settings. The base's checks
       keep 54% and 65%.
     - ``make compact-test-checks``, where each derived figure fails a bad
       input; the own checks on the placed and routed layouts (runs 24, 26)
   * - 15
     - The channel widths (10 um in the macro placement script and the
       floorplan check), ``CORE_UTILIZATION``, which the flow refuses beside
       a die area, and the bump anchor are the base's, so building the
       derivative would edit files that the base reads. The base's DEF hash
       covers neither its drop analysis nor its feed points.
     - medium
     - The derivative has its own settings file, which includes the base's
       and overrides it, its own macro placement and drop scripts and its
       own check figures. No file that the base's build reads was changed.
     - ``make signoff``, whose base DEF must still equal release 1.1's, and
       revision B's three sign-off runs in the same run
   * - 16
     - Configurations named ``siljan_txs_compact`` must include a locked
       limits file of that name, and the only locked outline goal was the
       base's 31,800 um2, so the 27,000 um2 target bound nothing.
     - medium
     - Both compact configurations include the locked
       ``signoff/siljan_txs_compact.limits.toml``, whose die-area goal is the
       derivative's.
     - Sign-off's ``lock`` and ``goals`` on both compact configurations
       (run 26)
   * - 17
     - One layout signed off at both periods under an ECO's ``[frozen]``
       table fails ``frozen``, which refuses a final layout equal to its
       start (release 1.2, run 18).
     - medium
     - Where the routed layout meets both periods, it is one layout in two
       speed bins and the 850 MHz configuration has no ``[frozen]`` table. A
       timing round, where one is needed, writes the grade's own DEF under a
       ``[frozen]`` table.
     - The two compact sign-off runs (run 26)

Two risks had no failing case in the plan and were measured on the first
layouts. A descriptor macro has 267 signal pins against about 225 vertical
tracks in a 5 um channel. The first plan's global route put all its excess
at the descriptor channels' north mouths, and 8 um channels cleared it (the
plan, section Pin channels, runs 21 to 25). The skew margin (17.9 ps in the
base) was as tight as the insertion delay's (19.4 ps). The derivative reads
57.2 ps of skew and 289.8 ps of insertion delay at SS (run 26).

Hold recovery
-------------

The plan of the hold recovery in the compact derivative (Siljan-TXS plan,
section Hold recovery) was reviewed against release 1.3's layout and its
flow. Four findings were kept, and the trials found a fifth; the plan's
section carries each fix.

.. list-table:: review of the hold recovery
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - Delay cells. Hold repair was expected to take one cell for a whole
       run, the one with the most delay per area at the fast corner; with
       the delay cells allowed that is HB4xp67 (35 ps at FF, 69 ps at SS,
       0.102 um2), so every scan hop that needs a few picoseconds would get
       one, the count falling about 25% while the area rises about 5%, and
       paths into the SRAMs losing 69 ps of setup at SS.
     - high
     - Two repair passes with different cells allowed: the delay cells
       alone up to 20 ps below the final margin, then BUFx2 alone up to
       the final margin. The trials read which cell each pass took: the
       tool chose the delay cell for each end, not one for the run
       (HB1xp67 to HB3xp67 in trials 1 to 3, HB4xp67 too in trials 8 and
       12).
     - Trials 1, 2, 3, 8 and 12 and the final layout (runs 30, 31 and 33,
       ``runs/compact_hold.rst``), which give the cells by master
   * - 19
     - Scan order. SDFH has only QN, so every SI wire loads the flop's
       functional net, and a 50 um hop adds about 45 ps at SS to every path
       that the flop launches, against +67.1 ps of setup at 1,176.5 ps. A
       chain sorted by clock arrival jumps tens of um between leaves.
     - high
     - After the tree is built and before its hold repair, each chain is
       stitched again: its flops, clock, length, ports and synchronizer
       pairs kept, its leaf groups ordered by gap and by the sign of the
       skew between them, the flops of a group by location, the SI wire
       charged against the launching flop's setup slack, hops over 20 um
       avoided where the search finds an order without them.
     - Trial 10 (run 30): hold cells at scan ends 1,381 to 73. Run 33:
       hops over 20 um 284 to 93, SI wire 31.2 to 26.9 mm, setup at SS,
       the setup repair's cells on SI nets (320 against 365) and the eight
       chains' flush
   * - 20
     - Margins. Margins set from the difference between a repair's
       parasitics and sign-off's extraction aim sign-off's hold at about 0.
       The timing models' input hold at FF (+4.8 ps in release 1.3) would go
       negative, the chip's flat timing can read hold inside a block 4 to
       6 ps worse than the block alone, and the SRAMs' 50 ps hold comes from
       a typical-only view.
     - high
     - The 15 ps margin stays at the SRAM inputs; the paths from input
       ports take 22 ps, since with 15 ps one of them read -8.8 ps in the
       FF model's session, whose input edges are ideal. At register and
       scan ends the margin follows the measured correlation and leaves
       sign-off's worst hold at FF at least +6 ps: 11 ps, since a 9 ps
       margin gave +5.7 ps.
     - Trials 5 and 11 (run 31), each signed off for ``slack``; the views
       of run 32 and of trials 12 and 13; the final layout's sign-off and
       views (run 33)
   * - 21
     - Baseline. No committed script counted the hold cells, no area of
       them existed, and the workload's power (the SRAMs take 92.3 mW of
       104.26 in sign-off's figures) is too coarse to judge a saving of a
       tenth of a milliwatt.
     - medium
     - ``scripts/hold_cells.py`` counts them, sums their area and power and
       splits them by the end of their chains, and must reproduce the
       baseline before anything is judged. Power no higher at either period
       is a guard only.
     - Run 29 (3,516 cells, 2,593 BUFx2 and 923 BUFx4, 283.2 um2);
       ``make compact-test-checks`` with the script's bad inputs
   * - 22
     - Padding in hand. The place-and-route tool's hold repair also pads
       ends that already meet the margin: in trial 2 its repair after
       global routing added 1,685 cells, 920 of them after every end met
       the margin. No margin or pass of the plan reaches those cells.
     - high
     - The tool's option that leaves such ends as they are, given in the
       tool's settings (tools/repair.mk).
     - Trials 1 and 3 (run 30): 3,407 to 1,728 hold cells at the same
       margins

APB reset and context accesses
------------------------------

A context access keeps the core's acknowledge low while it waits for the
memory clear and its lane's slot, so the bridge's rule that the APB side
starts a new request only while that acknowledge is low does not show that
the core is idle. The case below was kept, and the plan's section on the
registers and the APB bridge carries the fix.

.. list-table:: review of the bridge's reset rules
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 23
     - A read of ``CTX_TOKENS`` waits for the clear after a core reset, and
       ``presetn`` abandons it. The next access, a write of ``GROUP_LINK``,
       loads the request bank while the core still holds the old access,
       which reads its direction, field and data from the bank when its
       slot comes. The write lands in the bucket of ``CTX_PORT``, ends
       without an error, and ``GROUP_LINK`` is never written.
     - high
     - The token lanes capture a context access's direction, field and
       data when the core takes the request. The core drops a context
       access whose request falls before its lane starts it and gives no
       answer to one whose request falls while it is in the lane, and a
       lane's claim on its next slot lapses once nothing waits.
     - ``apb_reset``, its apb_abandon cases; revision B's second
       functional round (``runs/revb_round2.rst``)


SRAM clock taps of the compact derivative
-----------------------------------------

The compact derivative's layout built at commit ``f662ee9`` failed the
project's clock check with 103.5 ps of skew at SS, and the case below was found in the base's SRAM
clock hookup, which the derivative had taken unchanged. The plan's section on
the hold recovery carries the fix.

.. list-table:: review of the SRAM clock hookup
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - The hookup times six candidate nets for each SRAM in rounds, every
       SRAM on its round's candidate at once, and keeps the nearest to the
       median flop. Those rounds read up to 45 ps later than the SRAM's own
       arrival once each hangs on its chosen net (lane 0's descriptor SRAM:
       293.3 ps in its round, 248.8 ps on the same net afterwards), so the
       SRAMs come out early by as much. In the failing layout lane 3's token
       SRAM arrived at 223.3 ps against registers at 274.6 to 326.8 ps.
     - medium
     - The derivative times each SRAM again in the hookup as it stands, one
       at a time and the worst first, on the 16 tree nets nearest the aim by
       estimate, and counts the delay that its tap adds to a net's driver
       twice against that net.
     - The routed layout's clock check at SS, TT and FF and sign-off of
       both bins (``runs/compact_sram_aim.rst``)
