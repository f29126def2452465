Siljan-TXS plan
===============

Siljan-TXS is the transmit shaper of our quad-port 64GFC Fibre Channel host
bus adapter. Once per ``clk`` cycle it picks one remote port that may send its
next frame burst and hands that burst to the transmit engine of the port's
link. Each of up to 1,024 remote ports has a token bucket that limits its rate
and a list of pending exchanges. Congestion events cut a port's rate on an
alarm and hold it on a warning, and a programmable restore tick raises it
again. The four link MACs return buffer-to-buffer credit, and a link without
credit is not picked.

The block is one flat level, ``siljan_txs``, of about 50,000 cells and twelve
single-port SRAM macros in ASAP7. We sign it off at 820 MHz as the base
revision and bring it to 850 MHz, and then to 900 MHz, by timing ECOs on the
routed base. The
Siljan-TXS interface specifies everything that is seen at the ports and
registers. This plan describes how the block is built, placed and clocked, and
derives its main sizes and margins. The number of remote ports is the
parameter ``NUM_PORTS`` (a multiple of 64 from 640 to 1,024). It was planned
at 1,024, and the trial synthesis set it to 896, the value that comes nearest
the planned 50,000 cells. The memory shapes do not change with it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``txs_sched``
     - the pick of one port per cycle, a round robin over lane, link, group
       and port
   * - ``txs_elig``
     - the eligibility vector (bucket positive, no alarm drain pending) and
       the backlog vector (list not empty), one flop for each port (896
       each), with their set and clear ports
   * - ``txs_token_lane`` (x4)
     - the token memory of one lane and its read-modify-write pipeline, which
       serves grant charges, the refill, event updates, APB context accesses
       and the clear
   * - ``txs_list_lane`` (x4)
     - the list memory of one lane and its read-modify-write pipeline for
       pushes and pops
   * - ``txs_desc_bank`` (x4)
     - a descriptor memory with its write buffer and an arbiter that serves
       grant reads first
   * - ``txs_grant``
     - the grant pipeline from the pick to the four output buffers, and the
       ``gnt_ready`` path
   * - ``txs_enq``
     - enqueue ingress, its checks, the 1,024-bit handle-busy vector, the
       payload post and the push register
   * - ``txs_ratectl``
     - the memory clear, the sweep counter and restore tick, event checks,
       the alarm fast path and one event queue of four entries per lane
   * - ``txs_credit``
     - the signed credit counters of the four links, their grants in flight
       and the link masks for the next pick
   * - ``txs_apb``
     - the APB slave in ``pclk`` and its half of the bridge to the core
   * - ``txs_regs``
     - the core's half of the bridge, the registers and the context access
       requests
   * - wrappers
     - ``txs_sram_256x64``, ``txs_sram_256x32``, ``txs_sram_256x128``,
       ``txs_clock_gate`` (integrated clock gate with test enable),
       ``txs_sync`` (two-flop synchronizer) and ``txs_reset_sync`` (two-flop
       reset synchronizer with a ``scan_mode`` bypass)

The four lanes are generated as ``g_lane[k]``, each with its token lane
``u_token``, list lane ``u_list`` and descriptor bank ``u_desc``. Every memory
sits in a wrapper instance ``u_sram`` with the macro inside as ``u_macro``, so
the floorplan finds ``g_lane[k].u_token.u_sram.u_macro`` and its neighbours by
name. The word layouts below are defined once, as packed structures in
``txs_pkg``.

Memories and word layouts
-------------------------

A port p keeps its token and list words in lane p[1:0] at address p[9:2], as
given in the Siljan-TXS interface, section Port numbering. An exchange handle
h keeps its descriptor in bank h[1:0] at address h[9:2]. Each group of 64
ports therefore spans all four lanes, and handles spread over the four banks.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
   * - token T0 to T3
     - ``fakeram_256x64``
     - 4
     - bucket, rate, ceiling, hold flag and tick epoch of one port
   * - list L0 to L3
     - ``fakeram7_256x32``
     - 4
     - head, tail and burst count of one port's list
   * - descriptor D0 to D3
     - ``fakeram_256x128``
     - 4
     - one exchange and its link to the next

The macros are single-ported, with one cycle of read latency and no write
mask, so every partial update is a read-modify-write.

.. list-table:: token word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - bucket
     - signed, in bytes
   * - 41:24
     - rate
     - bytes per sweep
   * - 59:42
     - ceiling
     - highest rate that the restore tick reaches, bytes per sweep
   * - 60
     - hold
     - a warning has arrived since the last tick
   * - 61
     - epoch
     - tick epoch at the context's last refill
   * - 63:62
     -
     - zero

.. list-table:: list word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - head
     - handle of the exchange being granted
   * - 19:10
     - tail
     - handle of the last exchange
   * - 27:20
     - count
     - bursts left in the head exchange, 0 for an empty list
   * - 31:28
     -
     - zero

.. list-table:: descriptor word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:0
     - payload
     - ``enq_data`` of the accepted enqueue, unchanged
   * - 105:96
     - next
     - handle of the next exchange of the same port
   * - 113:106
     - next count
     - burst count of that next exchange
   * - 127:114
     -
     - zero

Keeping the next exchange's burst count in the descriptor lets a grant move
the list to the next exchange without a second descriptor read. The progress
of the head exchange lives in the list word, so a descriptor is only read on
the grant path and written by enqueues.

Rate and bucket units
---------------------

A sweep is 2,048 ``clk`` cycles, and rates are counted in bytes per sweep.
The bucket is a signed 24-bit count of bytes, and the rate and the ceiling are
18 bits wide. At 820 MHz there are 400,391 sweeps per second, so one unit of
rate is about 400 kB/s. A rate of 2,048 is one byte per cycle, or 820 MB/s.
The largest rate, 262,143, is about 105 GB/s. The same register value gives
3.7% more bytes per second in the 850 MHz revision, so firmware programs rates
for the clock that it runs at.

Take a port with a rate of 2,048 that sends bursts of 32,768 bytes. Each
grant takes the bucket from just above zero to about -32,700, and the next 16
refills bring it above zero again. The port then sends one burst every 16
sweeps, which is its 820 MB/s on average. A burst may take the bucket below
zero, and the debt is kept, so a port's average never exceeds its rate
whatever its burst size.

The refill adds the rate and stops at ``BUCKET_DEPTH``. The sum is formed on
25 bits before that limit, since a full bucket plus the largest rate does not
fit in 24. A charge saturates at the most negative bucket, which only matters
after firmware has written a deep debt through ``CTX_TOKENS``.

Grant pipeline
--------------

A grant picked in cycle P reaches ``gnt_valid`` five cycles later.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - P
     - ``txs_sched`` picks port p. Lane p[1:0] becomes busy for P+1 to P+3.
       The grant is counted in flight on the link of p's group, and that link
       is kept with the grant.
   * - P+1
     - The token and list lanes read p's words.
   * - P+2
     - The list word gives the head handle h and the count c. Bank h[1:0]
       reads h, merging any entry for h that waits in its write buffer. The
       backlog outcome (c > 1, or head differs from tail) goes to
       ``txs_elig``.
   * - P+3
     - The descriptor gives the burst's bytes and frames (full or last), its
       index n - c, the last flag (c = 1) and the first flag (c = n). The new
       list word is formed. The new bucket is the old one less the bytes, and
       the eligibility outcome (new bucket above zero) is registered into
       ``txs_elig`` at the end of the cycle. The link counter is charged with
       the frames, and the grant leaves the in-flight count.
   * - P+4
     - The list and token words are written, and the grant enters the link's
       output buffer.
   * - P+5
     - ``gnt_valid`` rises if the buffer was empty.

The new list word at P+3 keeps the head with count c - 1 while c > 1. At
c = 1 it moves to the next exchange (head from the descriptor's next handle,
count from its next count) when head and tail differ, and otherwise becomes
empty with count 0. The backlog bit stays set when c > 1, when head and tail
differ, or when a push to the same list is one stage ahead (it has read the
list but not yet written its new tail).

The eligibility clear of a grant arrives late in P+3, so ``txs_elig``
registers it per lane and masks the bit at once, and clears the stored bit a
cycle later. No other write can reach that bit in P+4, because no background
operation of the lane starts in the cycle after one of its picks.

The lane stays busy for three cycles so that the lane's next pick, at P+4 at
the earliest, sees both outcomes of P. A grant's outcomes can only clear a
bit, because a charge never raises a bucket and a pop never adds to a list.
With eligible ports in all four lanes the lanes take turns and the block
grants in every cycle.

``gnt_ready`` goes from its pin straight to the load enable of the link's
output register and to the buffer's read pointer. A registered ready would be
a cycle late, so a grant would either show twice or the link would run at half
rate. Each link's buffer is the output register and a FIFO of seven
entries, and a grant bypasses the FIFO when it is empty and the register is
free. While ``gnt_valid`` is low the register keeps its last grant, which
spares toggles at the pins. The room test allows at most eight grants of a link between the pick
and the output register. It ignores the pop of the current cycle, which costs
at most one cycle and keeps ``gnt_ready`` out of the mask.

Scheduler
---------

A port may be picked when its eligibility and backlog bits are set, its
group's link is enabled, has credit and buffer room, and its lane is free. The
pick is a round robin at four levels, in this order:

1. Lane: among the free lanes that hold a pickable port on a link with credit
   and room, with one lane pointer.
2. Link: among the links with credit, room and a pickable port in the chosen
   lane, with one link pointer for each lane.
3. Group: among the chosen link's groups that hold such a port in the chosen
   lane, with one group pointer for each (link, lane) pair.
4. Port: among the 16 ports of the chosen group in the chosen lane, with one
   port pointer for each (lane, group) pair.

A pointer moves only on a pick that it decided, to the position after the one
picked. Keeping the link pointers per lane and the group pointers per (link,
lane) pair means that credit on one link never changes the order among the
ports of another. With shared pointers, a link without credit would mask
groups at the moment their turn came, and those groups could starve.

The lane comes first because at full grant rate the lanes are picked in a
fixed turn, 0, 1, 2, 3, and only one lane is free in each cycle. A single link
pointer ahead of the lane choice would turn in step with the lanes. Take links
0 and 2 in lanes 0 and 2, links 1 and 3 in lanes 1 and 3, and one more port of
link 3 in lane 0. The pointer soon settles so that every turn of lane 0 finds
it at link 0 or 2, and that port is never picked again. With a link pointer
for each lane, the turns of lane 0 go to links 0, 2 and 3 in turn.

The requests are the eligibility and backlog vectors ANDed. For every lane
and group, the 16 requests of the group in that lane are picked by the
(lane, group) port pointer, all 64 picks in parallel (groups 14 and 15 hold
no ports at 896, so synthesis keeps 56 of them). For every link and
lane, the groups of that link (from ``GROUP_LINK``) with requests in that
lane are picked by the (link, lane) group pointer, 16 picks in parallel. Each
lane then picks a link that passes the link mask by its own link pointer and
takes that link's group pick and the group's port pick, all four lanes in
parallel. The lane pointer picks among the free lanes with requests, and a
final select by the chosen lane gives the port and its link.

The lane-busy mask and the link mask are registered and act per lane and per
link, never per port bit, which keeps their fan-out out of the pick.
``txs_credit`` gives each link's mask twice, as if the current pick went to
that link and as if it did not, so the scheduler only selects one of the two
bits. The pointer enables are decoded per lane from that lane's own link,
group and port picks, so that no enable waits for the last select. A lane's
pointers are not used again until the lane is free, but the vectors that feed
them change at the end of P+3, so the whole pick still closes in one cycle
from registered state to the registered pick.

Memory slots and the refill sweep
---------------------------------

Every operation on a token or list word is a read in some cycle t and a write
in t+3, with the value formed in between. A grant reads at P+1 and writes at
P+4. Both lane memories run the same four stages: read, data, compute and
write. An operation that reads the same word one or two cycles after an
earlier one takes the earlier one's new value in place of the read data. The
whole word is forwarded from the write stage into the data stage (a read that
the write overtook) and into the compute stage (a read one stage behind), and
both selects are registered a stage ahead. Two operations on one word are
therefore always seen in memory order. A read and a write never share a
cycle, because the memory has one port.

The refill sweep has a fixed schedule. A cycle counter starts at 0 when the
clear after a core reset ends and counts modulo 2,048. Lane l refills context
a with a token read at counter value 8a + l, and that slot has absolute
priority. The refill adds the rate, limited by ``BUCKET_DEPTH``, and registers
the eligibility outcome at the end of t+3 with its write. The port is
eligible from t+4, but the lane's next refill blocks t+4, so its first pick
comes at t+5. Every context is therefore refilled exactly every 2,048
cycles, whatever the traffic. At 896 ports, contexts 224 to 255 do not
exist and their refills run on unused words.

A refill read at t would collide with a grant picked in the same lane at t-4
(whose write falls at t), at t-1 (read at t) or at t+2 (read at t+3). The
scheduler knows the refill slots in advance and blocks exactly these three
picks. Over one lane the blocked cycles are t+2, t+4 and t+7 modulo 8, and no
two of them are adjacent, so a pick that a refill blocks can go in the next
cycle. For example, lane 1 refills context 5 at counter value 41 and writes
at 44. Its picks at 37, 40 and 43 are blocked. A port of lane 1 that becomes
pickable at 40 is picked at 41, reads at 42 and writes at 45, clear of both
refill cycles. The refill alone therefore delays a grant by at most one cycle.

When every lane is granted continuously, lane l is picked at counter values
l + 1 modulo 4, and each lane's memory is busy in every cycle:

.. list-table:: slots of token lane l over eight cycles, counter value minus l
   :header-rows: 1

   * - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - refill read
     - grant write
     - grant read
     - refill write
     - event or APB read
     - grant write
     - grant read
     - event or APB write

So a four-cycle frame has two slots for background work, which carry one
read-modify-write, and the refill takes one of them in every eight cycles.
The phases of the four lanes differ, so they interleave into one grant per
cycle. The refill blocks every other pair of picks four cycles apart, so
whenever the block grants in every cycle, each lane is picked at exactly these
phases. The testbench's sustained workload measures the rate.

Every other background operation reads only in a slot that this pattern
leaves free, and waits for it. It may read at t only if the lane was not
picked at t-4 and is not picked at t-1, which is the scheduler's output in
the same cycle, and it then holds the lane's pick at t+2, as the refill does.
Events and APB context accesses of token lane l read at counter values l + 4
modulo 8, a context access ahead of a waiting event. The picks that this slot
rules out, at l, l + 3 and l + 6 modulo 8, are none of a fully granted lane's,
so at full rate an event or context access costs no grant. If a pick has
taken the slot, the waiting operation claims the next one, and the scheduler
keeps the lane's picks at l and l + 3 modulo 8 free until it starts. The
claim lapses once nothing waits, as after a context access that an APB reset
dropped. An
operation at the head of its queue therefore starts within 16 cycles. The
background operations of a token lane are never in flight together, and only
grants, which change nothing but the bucket, are ever forwarded into them.
This lets the data stage form the restored rate and the alarm's shift from
the memory word and leaves only the bucket for the compute stage.

Pushes in list lane l read at counter values l and l + 4 modulo 8. The picks
that the slot at l rules out, at l + 4, l + 7 and l + 2, are blocked by the
refill anyway, so that slot is always free and a push waits at most eight
cycles. The slot at l + 4 follows the rule above without a claim. Neither
slot costs a grant at full rate. A push that started wherever the rule
allowed would hold picks at l + 1 or l + 5, and each such push cost the block
a grant and put its lane out of step with the others.

Rate controller
---------------

An event transferred in cycle T is registered at the pin and checked in T+1.
An alarm for a port p below ``NUM_PORTS`` is registered again as a clear next
to ``txs_elig`` at the end of T+1, so p's bit is clear from T+3 on and no pick
of p happens from then. The event enters its lane's queue at the end of T+1
and waits there for the lane's event slot. ``evt_ready`` is registered, and it
leaves room in every lane queue for the event in the pin register and one
more, because the lane of the next event is not known when the flag is set.

In the event slot, one read-modify-write applies the rate cut and the drain.
With cut = rate - (rate >> ``ALARM_SHIFT``), the rate becomes the cut when
the cut is at least ``RATE_FLOOR``, and otherwise min(rate, ``RATE_FLOOR``),
so a cut never raises a rate that was already below the floor. The bucket
becomes min(bucket, 0). The drain removes positive tokens and keeps any debt,
so an alarm never forgives what a port has overdrawn. A refill that meets the
port between the alarm and its update adds its rate as usual, and the update
drains that too. A grant picked before the clear still goes out and is
charged.

A drain is pending while its alarm sits in the pin register or in the lane's
queue. Once the update has started, no other background operation of the
lane can reach its write first. Refills and ``CTX_TOKENS`` writes compare
their context with these five entries in their compute stage and write the
bit as "bucket above zero and no drain pending", so no pending vector with a
bit for each port (896 bits) is needed.

A warning sets the hold flag by the same kind of update.

At the end of each sweep the sweep count is compared with ``TICK_SWEEPS``,
and a tick happens when the count plus one is at least the register value and
the register is not 0. At each tick the epoch toggles. Each token word holds
the epoch of its last refill, and a refill captures the current epoch when it
reads. A refill that finds a different epoch in the word first applies the
restore step (rate = min(rate + ``RESTORE_STEP``, ceiling) when the hold flag
is clear and the rate is below the ceiling), then clears the hold flag,
stores the current epoch and adds the rate. Because every context is refilled
once per sweep and a tick comes at most once per sweep, one epoch bit is
enough.

Enqueue and the lists
---------------------

``txs_enq`` registers ``enq_data`` at the pin and holds it there while the
exchange is checked and posted. In its first cycle the enqueue is dropped and
counted in ``ENQ_DROPS`` if its handle is busy, its port is at or above
``NUM_PORTS`` or it has no bursts. The exchange then moves to a push register,
where it waits for a push slot of its list lane, and the next exchange can be
checked and posted meanwhile. ``enq_ready`` falls for one cycle after each
transfer and rises again in the cycle after the exchange moves, so enqueues
come at most every second cycle. A lane has a push slot every four cycles while it
is granted at full rate. Below that rate a lane's second push slot can go to
a pick. The exchange in the pin register moves in the cycle in which the one
ahead of it starts its push, and a push starts only once its payload is
posted to its bank. A bank holds one payload and writes it only in a cycle
without a grant read. With every lane granted at full rate, at most two links
waiting in any one bank and no earlier payload still waiting in the
enqueue's bank, the block therefore accepts an enqueue at least every fourth
cycle. An enqueue whose bank still holds the earlier payload waits until
grants leave the bank a free cycle, which has no bound (the interface
specification, section Enqueue, gives what the bench measured with more). A
handle is busy from the cycle after its transfer until the cycle in which its
last burst first shows on ``gnt_valid``. Several links can show a last burst
in one cycle, so the vector has one clear port per link.

An accepted enqueue pushes through the list lane of its port in one
read-modify-write. A push into an empty list sets head and tail to h and
the count to n, and a push behind a pending exchange moves only the tail to h.

``txs_enq`` posts the payload to bank h[1:0] as a full entry before the push
starts. For a push behind a pending exchange, the push posts the old tail's
link (next handle h and next count n) to the old tail's bank as a partial
entry in its compute stage, one cycle before the list write. A plain write of
the link would overwrite the old tail's payload, because the macros have no
write mask.

Each bank holds one full entry and four partial entries. A link for a handle
whose full entry is still held merges into that entry, and a new full entry
drops any stale link left for its handle by the handle's previous exchange. A
grant read has the memory whenever it wants it. In other cycles the bank
writes its full entry, or completes a partial entry by a read followed by a
write in the next free cycle, taking the payload from the read data and the
link from the entry. A grant read that displaces such a write makes the bank
read again later. At P+3 the bank merges into the read data any entry that it
still holds for the handle, the whole word from a full entry and the next
fields from a partial one. ``txs_enq`` starts a push only if every bank has
more free partial entries than there are pushes in flight up to their
compute stage, so a link can always be posted. The old tail's bank is not
known before the list read, so each push in flight counts against every
bank. With two entries, a link that had not drained yet held the next push
back by a whole push slot, and the enqueue then waited longer than four
cycles. With four, a bank without held links takes any three pushes in
flight.

Pushes and pops of one port meet only in the lane's pipeline, which orders
them and forwards between them. The backlog bit of an empty port is set once
its head descriptor can be read, which is as soon as the full entry is posted.
The descriptor memories are never cleared, since a word is only reached
through a list that points to it.

Memory access budget
--------------------

.. list-table:: accesses for each exchange
   :header-rows: 1

   * - Memory
     - Grant, each burst
     - Push into an empty list
     - Push behind a pending exchange
   * - list lane
     - 1 read, 1 write
     - 1 read, 1 write
     - 1 read, 1 write
   * - descriptor bank
     - 1 read
     - 1 write
     - 1 write, plus 1 read and 1 write of the old tail

At one grant per cycle the grants alone use one of the four descriptor
accesses and two of the four list accesses that the block has in each cycle.
An exchange of two or more bursts takes at least two grant cycles, so in the
long run at most one exchange in two cycles can be enqueued. Even if every
push lands behind a pending exchange, the descriptor banks then carry
1 + 3/2 = 2.5 of 4 accesses per cycle (62.5%) and the list lanes 2 + 2/2 = 3
of 4 (75%). The enqueue path takes at most one exchange every second cycle,
which is exactly this rate.

Single-burst exchanges at the full rate need one push per cycle. The banks
would then carry 1 + 3 = 4 of 4 accesses and the list lanes 2 + 2 = 4 of 4,
with no cycle left for an uneven spread of handles or ports. Grant reads keep
the banks first and grants never wait, so the enqueue rate falls instead and
``enq_ready`` shows it. Handles spread over handle[1:0] give the enqueue the
best rate the banks allow.

Link credit
-----------

Each link has a signed 16-bit counter. A link has credit for a pick while its
counter, less one frame for each grant picked on it and not yet charged, is
above zero. The charge at P+3 subtracts the burst's real frames, so a burst
may take the counter below zero, and the MAC then paces its frames. A link
whose login credit is below its largest burst is therefore never masked for
good. A credit return reaches the counter one cycle after its pin register and
the registered mask one cycle later, so a returned credit can serve a pick
three cycles after ``crd_return``.

A core reset disables every link, and a disabled link is neither picked nor
counts returns, which are registered at the pin. Writing ``LINK_CREDIT[k]``
loads the counter and enables the link, or, with bit 30 set, disables it.
Firmware enables a link only once the MAC has returned every credit of grants
sent before, with the login value. The grants lost in a reset are forgotten by
the block, so a return of their credit after the write would leave the counter
permanently above what the MAC can accept.

A link is disabled when it goes down (loss of sync, a link reset, a logout)
without touching the other three. The enable's next state is the load's
choice, enable or disable, or else the enable itself, and the masks for the
next pick take that next state, so no pick goes to the link from the cycle
after the write. Grants already picked stay shown on the link's grant port
until taken, and IDLE in ``LINK_CREDIT[k]`` tells firmware when the link holds
none. IDLE is the disabled link's empty output register: every pick for a
disabled link was made at the latest in the write's cycle and reaches the
output buffer five cycles later, long before another APB access reaches the
core. The Siljan-TXS interface, section Link credit, gives the rules.

Registers and the APB bridge
----------------------------

``txs_apb`` runs on ``pclk``, registers the APB inputs and passes each access
to ``txs_regs`` on ``clk`` by a four-phase request and acknowledge. The
address, data and direction are held in a gated register bank while the
request is up. Each direction crosses through a two-flop ``txs_sync``. The
core side answers a plain register at once and a context access after its
token lane operation, and holds the acknowledge and the response until the
request falls. The core reads the bank while it sees the request: in the
cycle in which it takes the request, when the token lanes also capture a
context access's direction, field and write data, and for a context access's
direction once more when it answers. Decoding is on the core side, against the register map in the
Siljan-TXS interface, section Registers. A context access waits for the clear
to end and then takes the next event slot of the port's token lane.

The APB side starts a new request only while the core's acknowledge is low,
and the core side takes a request only after it has seen the request low once
since its reset. A context access keeps the acknowledge low while it waits,
so an APB reset can start the next request before the core is done with the
old one. The core therefore drops a context access whose request falls before
its token lane starts it, and gives no answer to one whose request falls
while it is in the lane. It is idle within eight ``clk`` cycles of seeing the
request fall, well inside the 40 ns that ``presetn`` stays low. These rules
keep a reset on either side from turning a stale request into a second
access.

Resets
------

Each domain has its own reset, and each reset clears only its own domain.
Both pins are asynchronous. Inside, the resets are synchronous, because the
kit's scan flops have no asynchronous reset, and each pin passes a two-flop
``txs_reset_sync``. A domain's outputs therefore follow its reset pin two to
three cycles of that domain later.

A core reset returns every core flop to its reset state, except the bridge's
response register. Links are disabled, the handle-busy, eligibility and
backlog vectors are cleared, grants in flight and in the output buffers are
dropped, and the drain-pending marks, event queues and write buffers are
emptied. The ``txs_apb`` side sees the core in reset through a ``txs_sync``
and ends every access during it with ``apb_pslverr``. An APB reset returns
``txs_apb`` to idle and abandons its access in flight. The core side completes
any access that had already reached it and then waits for the request to fall.

The response register is loaded only with an answer and has no reset. A core
reset drops the acknowledge at once, but the ``pclk`` side can still see the
old acknowledge for two of its cycles before it sees the reset. It then
completes the access with the response, which is still the answer to that
access. With a reset value the read would end without an error and return
zero.

Both resets must stay low for at least 4 ``pclk`` periods (40 ns). For
``rst_n`` the length is set by the APB side, which must see the core reset.
Otherwise an access in flight would wait for an acknowledge that the reset
core never gives. The core's reset state reaches ``pclk`` through two flops,
and a level that spans two ``pclk`` edges is caught cleanly by at least one of
them, even when the other falls on its change. A third period lets the APB
side end its access while the core is still in reset, and the fourth covers
the few ``clk`` cycles by which the core's synchronized reset differs from the
pin. For ``presetn`` the count is alike in its own domain. Two periods let the
reset synchronizer catch the pin, one holds the APB slave in reset, and one
covers the pin's unknown phase against ``pclk``. The core's synchronizer needs
only three ``clk`` cycles, which both lengths cover many times.

After a core reset ends, a sequencer in ``txs_ratectl`` writes zero to word n
of every token and list memory in cycle n, one word of each memory per
cycle.
The clear owns both memories in every cycle, so it always takes
exactly 256 cycles. A cleared token word has a zero bucket, rate and ceiling,
and a cleared list word is empty. Grants, refills, events, enqueues and
context accesses all wait for the clear. When it finishes, ``STATUS`` shows
clear done, ``enq_ready`` and ``evt_ready`` can rise, and
the cycle counter starts.

Clocks, modes and test
----------------------

``clk`` runs at 820 MHz (1,219.5 ps) in the base and at 850 MHz (1,176.5 ps)
after the ECO. ``pclk`` runs at 100 MHz, asynchronous to ``clk``. The only
crossings are the bridge and the reset state, both through ``txs_sync``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 820 MHz, or 850 MHz
     - 100 MHz, asynchronous
     - low
   * - ``shift``
     - 100 MHz from the tester
     - 100 MHz from the tester
     - high

The block has full scan with eight chains. The ``pclk`` flops form one chain
and the ``clk`` flops are balanced over the other seven, so no chain crosses a
clock. With the 8,896 registers of synthesis, the ``pclk`` chain holds 134
flops and each ``clk`` chain about 1,250, which shift in about 12.5 us.
``scan_mode`` bypasses both reset synchronizers, so the tester drives the
resets directly, and ``scan_en`` is the shift enable of every scan flop and
the test enable of every clock gate. The macros are not in the chains.

Every clock gate is a ``txs_clock_gate`` instance (``ICGx1_ASAP7_75t_R``,
test enable on ``scan_en``) on a register bank with a shared enable.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Enable
   * - token and list lane data, compute and write stage registers
     - 8
     - an operation in the read, data, compute or write stage
   * - output buffer FIFO entries
     - 28
     - a write into the entry
   * - descriptor full entry payload
     - 4
     - a payload post
   * - register file
     - 1
     - a register write
   * - APB request and response banks, ``pclk``
     - 2
     - a new request, an answer

Every gate's enable includes its domain's synchronized reset. A synchronous
reset needs clock edges, and without that term a stalled output buffer, whose
gate is closed, would keep its grants through a reset.

Timing budget
-------------

We time the block at the slow corner (SS, 0.63 V, 100 C) with 5% derate early
and late on cells and nets, and hold also at the fast corner. The macros have
only a typical Liberty view (TT, 0.7 V, 25 C), so they carry 10%, and every
figure below that contains a macro delay is an estimate until a slow view
exists. Their tables are flat in slew and load: 218 ps from clock to read
data, and 50 ps of setup and of hold on every input.

.. list-table:: one ``clk`` period, in ps
   :header-rows: 1

   * - Item
     - 820 MHz
     - 850 MHz
   * - period
     - 1,219.5
     - 1,176.5
   * - setup uncertainty
     - 35
     - 35
   * - clock derate and local skew, allowance
     - 30
     - 30
   * - scan flop clock to output (RVT ``SDFHx1``, about 100 ps) with 5%
     - 105
     - 105
   * - scan flop setup
     - 40
     - 40
   * - macro clock to output with 10%
     - 240
     - 240
   * - macro setup with 10%
     - 55
     - 55

The hold uncertainty is 8 ps. At the fast corner a flop's clock to output is
about 45 ps, below a macro input's 55 ps hold, so short paths into the macros
get hold buffers.

.. list-table:: logic and wire left in one cycle, in ps
   :header-rows: 1

   * - Path
     - Example
     - 820 MHz
     - 850 MHz
   * - flop to flop
     - the scheduler's pick
     - 1,010
     - 966
   * - macro to flop
     - descriptor to the eligibility outcome at P+3
     - 875
     - 832
   * - flop to macro
     - pick to the token and list read at P+1
     - 995
     - 952
   * - macro to macro
     - list read data to the descriptor address at P+2
     - 860
     - 817

The scheduler's pick is the path that the requirements single out. Its
flop-to-flop figure at 850 MHz is about 920 ps at library delay. The parallel
port and group picks take most of that, so the pick is placed as one cluster
in the centre, and the clock tree starts there (see Floorplan).

The macro-to-macro path at P+2 is the longest in wire. The list data of a lane
tile in the north-west crosses about 150 um to the descriptor row in the
south-east, after a four-way lane select, within the macro-to-macro figure.
The descriptor row faces its pins towards the centre for this reason. At P+3 the bucket, read at
P+1 and registered, is brought next to the descriptor row, where the charge
and the eligibility outcome are formed. Only one bit and the port then travel
to ``txs_elig``.

The port budgets count from the mean clock arrival at the port registers. The
outside takes its share of the period, and the rest is the block's for clock
to output, logic, wire, setup and uncertainty.

.. list-table:: internal share of each port path
   :header-rows: 1

   * - Interface
     - Outside
     - Inside at 820 MHz
     - Inside at 850 MHz
   * - enqueue (``enq_*``)
     - 45%
     - 671 ps
     - 647 ps
   * - events (``evt_*``)
     - 40%
     - 732 ps
     - 706 ps
   * - credit returns (``crd_return``)
     - 55%
     - 549 ps
     - 529 ps
   * - grants (``gnt_*``)
     - 50%
     - 610 ps
     - 588 ps
   * - APB (``apb_*``), ``pclk``
     - 40%
     - 6,000 ps
     - 6,000 ps

Every port is registered next to its pin, except ``gnt_ready``. For a grant
output at 850 MHz, 588 ps less the uncertainty and the flop leaves about
450 ps for the wire to the pin. ``gnt_ready`` has 588 ps less uncertainty and
setup, about 510 ps, for its buffer tree to the 65 load enables and the read
pointer of its link, which sit at the east edge next to the pins.

Floorplan
---------

The twelve macros take 9,831 um2.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size
     - Count
     - Area
   * - ``fakeram_256x64``
     - 16.72 x 42 um
     - 4
     - 2,809 um2
   * - ``fakeram7_256x32``
     - 8.36 x 42 um
     - 4
     - 1,404 um2
   * - ``fakeram_256x128``
     - 16.72 x 84 um
     - 4
     - 5,618 um2

The outline is a rectangle 1.6 times wider than tall. Its starting utilization
of 54% counts the scan-inserted standard cells and the macros over the core.
With 5,000 to 8,000 um2 of cells the core is then (9,831 + cells) / 0.54, from
about 27,500 to 33,000 um2, or 210 x 131 um to 230 x 144 um. The standard
cells then fill only 28% to 35% of the area outside the macros, which leaves
room for the pin channels and for repair. Synthesis at the slow corner, with
LVT and RVT cells, gives 55,346 logic cells and 9,192 registers at 1,024
ports, and 50,008 logic cells and 8,896 registers at 896 ports, which is the
built size. There the three vectors (896, 896 and 1,024 bits) and the output
buffers (2,048 bits) make up about 4,900 of the registers. With the placed
cell area of about 7,600 um2 the core comes out at about 225 x 141 um.

The RTL was frozen at commit ``770bb9d`` with ``NUM_PORTS`` = 896. Synthesis
of that RTL gives 50,128 cells, 49,974 of them logic cells with buffers and
ties left out, and 8,896 registers. At 54% starting utilization the outline
is fixed at a die of 225.527 x 140.954 um (31,789 um2) and a core of
225.504 x 140.940 um (31,783 um2), 1.60 times wider than tall. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test.

The netlist was frozen at commit ``0fcc853``, with the same RTL and 50,128
synthesized cells and 58,393 placed cells in the routed base. The routed
database that ``make`` builds from that commit is the start of the ECO rounds.
From the netlist freeze on, the base's RTL, constraints and layout scripts
stay as they are, so that ``make`` rebuilds the same database.

Every macro has its pins on one vertical edge, on M4, and blocks M1 to M4
over its whole area. Each pin edge faces its logic across a channel of at
least 10 um that no other pin edge uses. A lane tile is the token macro, its
channel, the list macro and its channel, 16.72 + 10 + 8.36 + 10 = 45.1 um
wide and 42 um tall, with both pin edges facing east. The tiles sit flush
with the core's west edge, so that no row piece narrower than a tap spacing
is left beside them. They stand 4.32 um off the north and south core edges,
which leaves eight rows between each tile and the edge. The first clock trunk
buffer lands in those rows beside the clock pin, and each SRAM's clock buffer
beside its SRAM's clock pin. The descriptor row is four macros, each with its channel
on its west side, 4 x (16.72 + 10) = 106.9 um wide and 84 um tall, flush with
the core's east edge.

::

                        north: evt_*, crd_return
      +-------------------------------------------------------------+
      | T0  L0   T1  L1      |  event and credit ingress            |
      | lane tiles 0 and 1   |                                      |
      |                         grant pipeline, output buffers      | E: gnt_*
      | lane 0 and 1 logic                                          |
  W:  | enqueue, handle-busy  scheduler  +--------------------------+
  enq | APB, bridge           and its    | ch D0 ch D1 ch D2 ch D3  |
  apb | registers             vectors    |                          |
  clk | lane 2 and 3 logic               |                          |
      | T2  L2   T3  L3                  |      descriptor row      |
      | lane tiles 2 and 3               |                          |
      +-------------------------------------------------------------+
                        south: scan_*

Lanes 0 and 1 sit at the north-west and lanes 2 and 3 at the south-west, each
above or below its own lane logic, so the pushes from the west edge stay short.
Side by side the two tiles take 90.2 um of the width, and with the descriptor
row 197 um. The floorplan script requires at least 14 um between the
south-west tiles and the row, which a core of 211 um or wider gives. The row
sits at the south-east, with the grant pipeline and the output buffers
above it at the east edge, next to the grant pins. Events and credits are
registered at the north edge, east of the lane tiles. The scheduler and its
two vectors sit in the centre, between the four tiles and the row. Exact
coordinates come from the first placement, and the floorplan script finds
the macros by query.

.. list-table:: macro orientation
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - T0, L0, T1, L1
     - north-west tiles
     - FN
     - east
   * - T2, L2, T3, L3
     - south-west tiles
     - S
     - east
   * - D0 to D3
     - south-east row
     - N
     - west

The south tiles are turned by 180 degrees, so that they mirror the north ones.

.. list-table:: pin sides
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west, between the lane tiles
     - ``enq_*``, ``apb_*``, ``pclk``, ``presetn``
     - 181
   * - west, just above the lane 2 tile
     - ``clk``, ``rst_n``
     - 2
   * - north, east of the lane tiles
     - ``evt_*``, ``crd_return``
     - 38
   * - east, above the descriptor row
     - ``gnt_*``
     - 264
   * - south, between the lane tiles and the descriptor row
     - ``scan_*``
     - 18

Keeping the pins off the macros' edges leaves the channels to the macros' own
wires. The east edge is the tightest. Above the descriptor row it has 41 to
54 um, depending on the final outline, for 264 pins, so a pin every 0.16 to
0.2 um, or every three to four M4 tracks. If the pins do not fit there, they
can spread over the row on M6, which the macros do not block.

Signals and clocks route on M2 to M7 above the cells' own M1, and M8 and M9
carry only power. Router wires on M1 made short jogs over cell pins that broke
the kit's rule that a V0 cut matches the width of the M1 above it.

The clock enters on the west edge at the south-west corner. A trunk on the upper signal layers
runs from a buffer beside the pin to the centroid of the scheduler, and the
tree is balanced from there to at most 350 ps of insertion delay and 80 ps of
skew. The SRAM clock pins join the tree afterwards, each through a buffer of
its own on a tree net whose arrival is nearest the median register's. Starting the tree at the scheduler keeps the pick's
launch and capture flops on close branches, so little of the skew lands on
the pick.

Power plan
----------

The grid has M1 rails doubled on M2, a sparse M5 and M6 pair for via landing,
a denser M5 grid over each macro down to its M4 supply bars, and a mesh on M8
and M9. Supply enters through bumps on M9, one for each rail every 50 um with
16 um pads, and these are the feed points of the drop analysis. The static drop
budget is 3% of each rail, 21 mV at the typical 0.7 V.

The macros draw 3, 5 and 8 mW for each 256x32, 256x64 and 256x128 macro, 64 mW
in all. The descriptor row draws half of that, 32 mW over about 9,000 um2
(3.6 W/mm2), about 46 mA from four or so bumps of each rail. A lane tile draws
8 mW over 1,890 um2 (4.2 W/mm2), so it is denser but smaller. A drop analysis
runs on the first floorplan with these powers. If the row reads over 2.5%, the
descriptor macros are spread further apart before the outline is frozen.

Speed bin and ECO
-----------------

The 850 MHz revision may change only cell sizes, Vt and data-path buffers, on
at most 3% of the standard cells, and it keeps the clock tree, macros and
flops. So the base is placed and repaired on every ``clk`` path against the
850 MHz period and port budgets, and uses little SLVT, well below the 25% cap.
Before the netlist is frozen, the flow reports the paths that still fail at
850 MHz and checks that their repair fits in 3% of the cells. The ECO rounds
are scripts on the routed base database, each proved equivalent to the frozen
netlist and signed off as ``eco850``. Its first round found no ``clk`` path
failing at 1,176.5 ps on the frozen base and made no edit.

The 900 MHz revision (1,111.1 ps) is made the same way from the same frozen
base, with the same limits, and signed off as ``eco900``. Its rounds time the
layout on parasitics extracted as sign-off extracts them. A Vt swap keeps a
cell's footprint and pins, so a round tries swaps first and resizes cells or
adds buffers only where swaps fall short. Only the nets of cells that a round
adds, resizes or moves are routed again. Every other net keeps its wires, the
clock nets above all, so the clock tree's arrivals stay as signed off. Its
first round swapped ten cells and routed nothing.

Revision B
----------

Revision B adds the link disable and the IDLE field of ``LINK_CREDIT[k]``, and
``ID`` reads 0x5458_0002 (the Siljan-TXS interface, section Link credit); it also
abandons a context access on an APB reset (section Registers and the APB bridge). It is
the late change of a block whose layout is done, so it is made as a functional
ECO on the routed base of release 1.1 and changes the layout only where the
function lives. rtl/ holds revision B. The frozen RTL is rtl/ with revision B's
two patches applied in reverse, newest first (``eco/revb_round2.patch``, then
``eco/revb.patch``), and the base is rebuilt from it with the
frozen scripts, equal to release 1.1's routed base. Revision B's own synthesis
runs in a folder of its own, and sign-off compares revision B's layouts with it.

The outcomes of the change were chosen for the fewest cells and no new flop.
A disabling write also loads the counter, as every write does, so the load
decode stays as it is. The masks take the enable's next state, which exists
already, and IDLE is decoded from the enable and the output register's valid
bit, which covers the whole buffer since its FIFO only fills behind a valid
output register. The change touches the next state of eleven registers: the
four enables, the four ``link_ok`` masks of the scheduler, and bits 0, 1 and
29 of the register read response.

The functional round (``eco/revb_round1.tcl``) finds the nets it needs by
query from register names and the shape of the logic around them: the
enable's next state, the links' load decodes, the read qualifier of the
response, the decode of the ``ID`` address and the output registers' valid.
It adds gates and reconnects loads, and moves, removes or resizes no start
cell. Each new cell sits beside the driver of its latest input, so that a
weak or late net grows by a short stub, and goes to the nearest site clear of
other nets' M2 wires and V1 and V2 vias. Only the nets of new and reconnected
pins are routed, every other net keeping its release 1.1 wires. The round
times its result at 1,219.5 ps and at 1,111.1 ps, where the scheduler's link
credit mask must keep the slack that it has on the base, since the 900 MHz
grade can only swap, size and buffer.

Revision B's 850 and 900 MHz grades are made as release 1.1's were, by timing
rounds on revision B's routed layout, with the same limits. The functional and
timing rounds together may touch at most 3% of the base's standard cells.

Compact derivative
------------------

The compact derivative is revision B in a smaller outline, for the next
adapter's floorplan, which gives the shaper 15% less area. Its function,
ports, clocks, modes, macros, constraints and targets are revision B's, and
only the die area changes, to at most 27,000 um2. It is a new implementation
of rtl/ as it stands, not an ECO. Synthesis, scan, floorplan, grid,
placement, clock tree and routing run again in ``build/compact``, with the
settings file ``flow/compact/config.mk``. That file includes the base's
settings and overrides the outline, the macro placement hook and the
placement density, and ``flow/compact/ir_drop.tcl`` gives the derivative its
own bumps. Every file that the base's build reads stays as it is, so the base
still rebuilds to release 1.1's DEF. One routed layout is signed off at 820
MHz as ``siljan_txs_compact`` and at 850 MHz as ``siljan_txs_compact-850``.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Rows stop 5 um from a macro's sides and 2 um above and below it, so a channel
of 10 um or less holds no cells, and we count the cell density over the rows.
The base's channels are 10 um wide along 672 um of pin edge and hold almost
nothing but wires.

.. list-table:: area of the routed layouts
   :header-rows: 1

   * - Part
     - Base (run 19)
     - Compact (run 38)
   * - Core
     - 225.50 x 140.94 um, 31,783 um2
     - 207.36 x 129.60 um, 26,874 um2
   * - Macros
     - 9,831 um2, 31%
     - 9,831 um2, 37%
   * - Pin channels
     - 10 um on every edge, 6,720 um2
     - 5 um on the lane tiles and 8 um on the descriptor row, 4,368 um2
   * - Rows
     - 15,092 um2
     - 12,093 um2
   * - Standard cells and taps
     - 7,950 um2, 53% of the rows
     - 7,809 um2, 65% of the rows
   * - Utilization, cells and macros over the core
     - 55.9%
     - 65.6%

Outline
~~~~~~~

A 1.6:1 rectangle of 27,000 um2 is 207.85 x 129.90 um. We round it down to
whole rows and sites, 480 rows of 0.27 um and 3,840 sites of 0.054 um, which
gives a die of 207.36 x 129.60 um (26,874 um2, 15.5% below the base). The die
is the core, as in the base. The flow takes the outline as a die area, so the
starting utilization follows from it: 7,326 um2 of scan-inserted cells and
9,831 um2 of macros make 63.8% of the core. The floorplan check holds the
derivative to 63.9% within one point, and the base keeps its 54%.

Global placement finds 7,720 um2 of cells for 12,043 um2 of free rows, a
density of at least 0.641, against 0.515 in the base. The placement density
is 0.65, the lowest setting above that, because a lower target spreads the
cells over the whole row area and keeps the hot spots at the descriptor row's
pin channels down. The base's 0.60 would leave the placer no solution. The
utilization check caps the routed layout at 70%, where the cells fill about
three quarters of the rows, (0.70 x 26,874 - 9,831) / 12,093 = 74%. The base
keeps its 65% cap.

Pin channels
~~~~~~~~~~~~

A macro's pins lie on M4 along one vertical edge, and the macro blocks M1 to
M4, so a pin can only leave along its channel or climb to M5 to M7. A pin
edge that faces the logic across its channel sends its wires straight across.
Where the channel lies between two macros, the wires must run along it to an
open end. The token and list channels of a lane tile are 42 um long and open
at both ends, and the list macro's pins face the logic. The channels of
descriptor banks 1 to 3 are 84 um long, closed by the die's south edge, and
each carries a bank's 267 signal pins out at its north end.

The first plan had 5 um channels everywhere (run 21). Global routing left 70
tracks over the router's adjusted capacity on 63 gcell edges, all within x =
140 to 155 um and y = 70 to 105 um, at the north mouths of the descriptor
channels and in the band above banks 0 and 1. The lane tiles' channels had
none. A lower placement density alone left 48 tracks (run 22). With 8 um
descriptor channels, 2 tracks on 2 edges were left and detailed routing
ended with no violation (run 24). Lifting the descriptor row 8.64 um off the
south edge opens its channels at both ends and left 3 tracks with 5 um
channels (run 23), but 91 with 6.5 um channels (run 25), with the new hot spot
in the band under the row, so we did not rely on it. The lane tiles keep 5 um
and the descriptor row takes 8 um, which ``flow/compact/macro_place.tcl``
sets for each macro kind.

Macro arrangement and pin bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement is the base's with narrower channels. A lane tile is 16.72 +
5 + 8.36 + 5 = 35.08 um wide, and two tiles take 70.16 um. The tiles stand
4.32 um off the north and south edges, as in the base, so that the first clock
trunk buffer and the macros' clock buffers land beside their pins. The
descriptor row is 4 x (16.72 + 8) = 98.88 um wide and sits flush with the east
and south edges.

.. list-table:: spaces between the macros
   :header-rows: 1

   * - Space
     - Base
     - Compact
   * - Between the south-west tiles and the descriptor row (scheduler)
     - 28.4 um
     - 38.3 um
   * - Between the north-west and south-west tiles (enqueue, APB)
     - 48.3 um
     - 36.9 um
   * - Above the descriptor row (grant pipeline)
     - 56.9 um
     - 45.6 um

The pin script is the base's and finds its bands from the macros. The west
band between the tiles takes the 181 enqueue and APB pins on 26.9 um, the
east edge above the row takes the 264 grant pins on 39.6 um, both about three
M4 tracks a pin, and the north edge takes the 38 event and credit pins on
119.2 um east of the tiles. The 18 scan pins use 35.3 um of the south edge
between the tiles and the row.

Clock
~~~~~

The clock scripts are the base's, but the SRAMs' clock taps are chosen again
(section Hold recovery, SRAM clock aim). The trunk runs from the south-west pin to
the scheduler's centroid, which lies at (79.1, 59.5) um against (90.3, 67.5)
um in the base, and the tree serves the same 8,896 flops and 12 macros in
less area. On the routed layout the project's clock script reads an
insertion delay of 303.0, 230.1 and 189.6 ps and a skew of 39.6, 32.3 and
30.4 ps at SS, TT and FF (run 38), against 330.6 ps and 61.8 ps at SS in
revision B. The macros' clock pins arrive within the registers' spread at SS
and TT, and 1.5 ps after the latest register at FF.

Grid, bumps and drop
~~~~~~~~~~~~~~~~~~~~

The grid script is the base's. Its pitches start from the core's corner and
need no change in a smaller core.

The base's bumps start 25 um from the die's corner at a 50 um pitch for each
rail. In the compact die that array loses the top row and a VSS column,
leaving 8 VDD and 6 VSS bumps. At the base's 104 mW (149 mA at 0.7 V) a bump
would then carry 18.6 and 24.8 mA, against 12.4 mA in the base. The
derivative's bumps keep the 50 um pitch for each rail with the VSS columns
halfway between the VDD columns, in as many rows and columns as stand at
least 14 um from the edges, centred on the die. That gives three rows at y =
14.8, 64.8 and 114.8 um and eight columns from x = 16.18 um, 12 bumps a rail,
so no bump carries more than in the base. With a first row 15 um from the
edge the 129.6 um die would keep only two rows at this pitch. The feed points
are the M9 straps under the bumps, 33 for VDD and 30 for VSS, and they stand
in the derivative's own sign-off part. ``make compact-ir`` holds them to
those that the drop analysis writes, and ``make compact`` runs that check
before it routes.

.. list-table:: static drop at the typical corner on the placed grid
   :header-rows: 1

   * - Placement and bumps
     - VDD
     - VSS
     - Descriptor row, VDD and VSS
   * - First plan (run 21), the base's array
     - 1.76%
     - 1.73%
     - 1.25%, 1.35%
   * - First plan (run 21), the derivative's array
     - 1.79%
     - 1.72%
     - 1.01%, 0.88%
   * - Final plan (run 24), the derivative's array
     - 2.20%
     - 2.21%
     - 1.09%, 1.06%

The worst drop lies in the cell rows, not at the macros, so the array changes
it little, but it takes the descriptor row well below 2.5% and the current
of each bump back to the base's. Sign-off's drop on the routed layout is in
the derivative's record.

Speed bins
~~~~~~~~~~

The flow repairs at 1,176.5 ps, as the base's did. The routed layout meets
both periods, with +95.0 ps of setup slack at 1,219.5 ps and +55.0 ps at
1,176.5 ps at SS (run 38), so it is signed off at both as one layout in two
speed bins. That is not an ECO, and the 850 MHz configuration
has no ``[frozen]`` table.

Hold recovery
-------------

Release 1.3's derivative carries 3,516 hold cells, 6.0% of its 58,523 placed
cells, against 2,823 in revision B. The hold recovery builds the derivative
again with fewer of them, in its own hooks, while its function, ports,
outline, macros, constraints and targets stay as they are. The base and
revision B keep their frozen netlist and layouts.

Where the hold cells are
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/hold_cells.py`` counts the cells that hold repair adds (named
``hold`` and a number, resized ones included), sums their area from the
cells' LEF, and follows each one's chain to the pin at its end. On release
1.3's derivative, built again at the head before any change (run 29), it
gives 3,516 cells (2,593 BUFx2 and 923 BUFx4) of 283.2 um2, the baseline:

.. list-table:: hold cells of release 1.3's derivative by the pin at the end of their chains (run 29)
   :header-rows: 1

   * - End of the chain
     - Cells
     - End pins
   * - scan input of a flop
     - 2,478
     - 2,062
   * - SRAM input
     - 565
     - 440
   * - logic in front of an SRAM input
     - 144
     - 140
   * - other (register data inputs, logic between registers)
     - 329
     - 216

Their own power is 0.139 mW at 1,219.5 ps and 0.142 mW at 1,176.5 ps in
sign-off's per-instance power, 0.34% of that table's 40.26 and 41.71 mW,
which leaves out the SRAMs' stated power; the workload's power is 104.26 and
105.71 mW, 92.3 and 93.3 mW of it in the SRAMs (estimates, from the SRAMs'
typical-only Liberty and stated powers). A saving of about a tenth of a
milliwatt is too small to judge in that figure, so power is a guard here,
not a target: no higher than release 1.3's at either period.

The causes lie in the flow. The scan chains are stitched by location after
the first global placement, before the tree exists, so neighbouring flops of
a chain often hang on different leaves of the tree, and a hop whose capture
clock comes later than its launch clock needs padding. One flat 15 ps margin
covers every end. And the hold repair of the place-and-route tool also pads
ends that already meet the margin: of the 1,685 cells that its repair after
global routing added in one trial, 920 came after every end met the margin
(trial 2, ``runs/compact_hold.rst``).

Levers
~~~~~~

Each lever was tried from release 1.3's placement through the tree and
global routing (runs 30 and 31, ``runs/compact_hold.rst``), and judged by
the hold cells' count and area by kind, setup at SS at 1,176.5 ps, the
router's overflow and the wire length.

.. list-table:: the levers at global route (runs 29 to 31)
   :header-rows: 1

   * - Trial
     - Hold cells, area
     - Setup at SS, 1,176.5 ps (global route)
   * - release 1.3's flow (run 29)
     - 3,516, 283.2 um2
     - +33.7 ps
   * - 9 ps at register and scan ends, BUFx2 alone (trial 2)
     - 3,460, 252.3 um2
     - +23.5 ps
   * - 9 ps, delay cells first, then BUFx2 (trial 1)
     - 3,407, 247.9 um2
     - +42.8 ps
   * - trial 1 with no padding of ends that meet the margin (trial 3)
     - 1,728, 125.9 um2
     - +18.5 ps
   * - trial 3 with 11 ps, from sign-off's correlation (trial 6)
     - 1,969, 143.9 um2
     - +14.4 ps
   * - trial 6 and setup repair again after hold (trial 7)
     - 1,961, 143.1 um2
     - +26.9 ps
   * - trial 7 with the SRAM clocks aimed 10 and 20 ps earlier (trials 8, 9)
     - 2,597, 191.4 um2; 2,448, 179.1 um2
     - +29.4, +30.5 ps
   * - trial 7 and the scan chains stitched along the tree (trial 10)
     - 618, 45.5 um2
     - +32.3 ps
   * - trial 10 with 22 ps on the port paths (trial 13, to GDS; run 33)
     - 778, 57.6 um2
     - +25.5 ps at global route; sign-off +50.5 ps

Scan order. SDFH has only QN, so every SI wire loads the flop's functional
net: at SS an LVT SDFHx1 rises 70 ps into 2.9 fF and 117 ps into 11.5 fF,
so a 50 um hop (about 8.7 fF) adds about 45 ps to every path that the flop
launches. ``flow/compact/scan_hops.tcl`` stitches each chain again after the
tree is built and before its repair. It keeps each chain's flops, clock,
length, scan ports and synchronizer pairs, and groups the flops by leaf, a
gated leaf split where its flops lie apart. It orders the groups by the gap
between them and by the skew between their clocks at FF, a later launch
clock being free, and the flops of a group by location. A hop whose SI
wire, taken at 2.5 ps a micron, would bring the launching flop's setup slack
at SS below 50 ps is priced heavily, as are hops over 20 um, which the search
avoids where it finds an order without them. In run 33, hops over 20 um fell from 284 to 93,
of which 64 could not change (they leave a flop through a repair buffer of
its own or join the reset synchronizer's two stages), and the SI wire from
31.2 to 26.9 mm. On the database before repair, on the placement's wire
estimates, the scan inputs under 9 ps of hold at FF fell from 781 to 21. The
hold cells whose chains end at scan inputs fell from 1,381 to 73 (trial 10).

Padding. An option of the place-and-route tool's hold repair, set in its
settings in tools/, leaves the ends that meet the margin as they are. That
halved the count at the same margins (trials 1 and 3).

Delay cells. The base's settings bar the kit's delay cells HB1xp67 to
HB4xp67 with every ``*xp*`` cell. The repair takes them in a first pass
alone, up to a margin 20 ps below the final one, so that only large deficits
take them, and the smallest buffer (BUFx2) alone in a second pass up to the
final margin. The tool chose the delay cell for each end, from HB1xp67 to
HB4xp67, not the largest for the whole run. In run 33 the first pass took 32
cells of 778, HB1xp67 to HB3xp67.

Margins. The SRAM inputs keep the base's 15 ps, since their 50 ps hold comes
from a typical-only view. At register and scan ends the margin follows the
measured difference between global routing's parasitics and sign-off's
extraction. With a 9 ps margin, sign-off's hold at FF read up to 4.2 ps less
than global routing at the scan ends near the margin, and its worst hold was
+5.7 ps (trial 5), under the +6 ps that the block keeps for the chip's flat
timing, which can read hold inside a block 4 to 6 ps worse than the block
alone (not measured on this design). With an 11 ps margin sign-off's worst
hold at FF read +8.6 ps (trial 11) and +9.1 ps (run 33). The paths from input
ports first kept 15 ps too (run 32). The timing models are written with ideal
input edges, and the FF model's session then read -8.8 ps on
``crd_return[2]``. Sign-off read +8.4 ps on that path behind the
constraints' BUFx2 driver. Its input buffer, an HB1xp67 from placement's
repair, is 17 ps faster on the ideal edge. With 30 ps on the port paths the
models' worst input hold at FF was +29.0 ps, for 322 more cells, and with 22
ps it was +24.9 ps, for 160 more (trials 12 and 13). The port paths take 22
ps.

SRAM clock aim. The SRAMs' clocks aim at the median flop's arrival, as the
base's do. The base's hookup times six nets for each SRAM in rounds, every
SRAM on its round's net at once, and those rounds read up to 45 ps later than
the SRAM's own arrival once each hangs on its chosen net. So the SRAMs came
out early by as much: with that hookup they arrived at 223.3 to 307.0 ps
at SS against registers at 274.6 to 326.8 ps, and lane 3's token SRAM set the
skew at 103.5 ps (run 36). The derivative times each SRAM again in the
hookup as it stands, one SRAM at a time and the worst first
(``flow/compact/sram_aim.tcl``). It tries the 16 tree nets nearest the aim by a
rough estimate (the driver's arrival, 25 ps for the buffer and 0.35 ps for
each micron to it) and keeps the net nearest the aim, where the delay that
the tap adds to the net's driver counts twice, since every sink below it
comes that much later. Each net still feeds one SRAM at most. On the routed
layout the SRAMs arrive at 281.0 to 297.4 ps at SS against registers at 263.4
to 303.0 ps, and the skew is 39.6 ps (runs 37 and 38). The SRAM inputs then
take more hold cells, 1,034 against 539, since their clock no longer comes
early.

Earlier aims found few nets near them. Among the base's six nets, aims 10 and
20 ps earlier raised the count by a quarter to a third (trials 8 and 9). With
the new choice they left the SRAMs at 287 to 344 ps and 274 to 310 ps at
global route, against 298 to 319 ps at the median (run 37). The aim stays the
median flop (``COMPACT_SRAM_AIM_PS`` = 0).

Targets
~~~~~~~

- Hold cells at most half of the baseline, 1,758 cells and 141.6 um2.
- Hold at FF and SS at least 0 with the 8 ps uncertainty, and sign-off's
  worst hold at FF at least +6 ps.
- Setup at SS at least +50 ps at 1,176.5 ps; global routing with no overflow;
  the wire length and the setup repair's cells on SI nets reported against
  release 1.3.
- Sign-off's cell area below 7,954.09 um2, and power no higher than 104.257
  mW at 820 MHz and 105.705 mW at 850 MHz, with the hold cells' own power and
  its saving stated.
- The timing models' input hold at FF at least 0, and the integration notes
  written again from the new layout.
- All that release 1.3's derivative meets, met again.
