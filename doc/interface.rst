Siljan-TXS interface
====================

Siljan-TXS picks, once per ``clk`` cycle, one remote port that may send its
next frame burst, and hands that burst to the transmit engine of the port's
link. This document specifies what is seen at the ports and registers. A
testbench that drives the ports and reads the registers can check every rule
below without looking inside the block.

Cycles are ``clk`` cycles unless stated. A transfer on a valid/ready
interface happens in cycle T when valid and ready are both high at the rising
edge that ends cycle T.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 
     - core clock, 820 MHz (850 and 900 MHz for the faster grades)
   * - ``pclk``
     - in
     - 
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``enq_valid``, ``enq_ready``, ``enq_data[95:0]``
     - in, out, in
     - clk
     - enqueue of one exchange
   * - ``evt_valid``, ``evt_ready``, ``evt_data[31:0]``
     - in, out, in
     - clk
     - congestion event
   * - ``crd_return[3:0]``
     - in
     - clk
     - bit k high for one cycle returns one buffer-to-buffer credit to link k
   * - ``gnt_valid[3:0]``, ``gnt_ready[3:0]``, ``gnt_data[255:0]``
     - out, in, out
     - clk
     - grant of one burst to link k, data in bits 64k+63 to 64k
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB response
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``
     - in
     - tester
     - scan shift enable, test mode, chain inputs
   * - ``scan_out[7:0]``
     - out
     - tester
     - chain outputs

``scan_mode`` and ``scan_en`` are held low in functional operation. Every
input is registered next to its pin except ``gnt_ready``, which drives the
output buffers directly.

Port numbering
--------------

A remote port index p has 10 bits. Ports at or above ``NUM_PORTS`` do not
exist. The index fixes where the port's state lives and which link serves it.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - lane
     - p[1:0]
     - token and list memory bank
   * - context
     - p[9:2]
     - word in the lane's token and list memories
   * - group
     - p[9:6]
     - scheduler group of 64 ports, and the link through ``GROUP_LINK``

Enqueue
-------

One transfer carries one exchange. The command engine owns the 1,024
exchange handles and names one in each enqueue.

.. list-table:: ``enq_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - handle
     - exchange handle
   * - 19:10
     - port
     - remote port index
   * - 27:20
     - bursts
     - number of bursts n, 1 to 255
   * - 45:28
     - full_bytes
     - bytes of every burst but the last
   * - 51:46
     - full_frames
     - frames of every burst but the last
   * - 69:52
     - last_bytes
     - bytes of the last burst
   * - 75:70
     - last_frames
     - frames of the last burst
   * - 95:76
     - tag
     - passed to the transmit engine with every burst

An enqueue is dropped, and ``ENQ_DROPS`` counts it, when its handle is still
pending, when its port is at or above ``NUM_PORTS``, or when bursts is 0. A
dropped enqueue has no other effect. Otherwise the exchange is appended to
the end of its port's list. A handle is pending from the cycle after its
accepted transfer until its last burst is granted. An enqueue of that handle
in the cycle in which the last burst's ``gnt_valid`` first shows, or later,
is not dropped for being pending.

``enq_ready`` is low during a core reset and the memory clear that follows
it. After the clear it is low only while an earlier push still occupies the
enqueue path. Grants never wait for an enqueue.

An exchange's descriptor lies in descriptor bank handle[1:0], and each grant
reads the bank of its exchange. Grant reads have the banks first. An enqueue
to a port whose list is not empty also writes a link into the bank of the
port's last exchange, and that link waits until the bank has a cycle without a
grant read. A bank holds up to four waiting links. An enqueue's payload also
waits in its bank until the bank has a cycle without a grant read, and the
bank holds one waiting payload. The block accepts an enqueue at least every
fourth cycle while every lane is granted at full rate with multi-burst
exchanges, at most two links wait in any one bank, and no earlier payload
still waits in the enqueue's bank. No bound is given beyond that. Enqueues
whose handles share a bank that grants read in most cycles come further apart,
with no bound. In a bank that every grant reads, an enqueue was seen to wait
four cycles with three links waiting, and with four links waiting it waited
for as long as the grants kept reading the bank. Single-burst exchanges can
also be accepted more slowly, because grant reads take the descriptor banks
in most cycles.

Without contention, an accepted exchange on a port with an empty list is
granted (its ``gnt_valid`` rises) within 24 cycles of the transfer if the
port is eligible and its link has credit.

Grants
------

Each burst of an exchange of n bursts is granted once, in order, with burst
index 0 to n-1. Exchanges of one port are granted in the order of their
accepted enqueues, and the next exchange's first burst comes after the last
burst of the one before. Bursts of different ports may interleave freely.

.. list-table:: grant word of link k, ``gnt_data[64k+63:64k]``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - handle
     - exchange handle
   * - 27:10
     - bytes
     - full_bytes, or last_bytes for the last burst
   * - 33:28
     - frames
     - full_frames, or last_frames for the last burst
   * - 41:34
     - index
     - burst index, 0 for the first burst
   * - 42
     - last
     - 1 on the burst with index n-1
   * - 62:43
     - tag
     - the exchange's tag
   * - 63
     - first
     - 1 on the burst with index 0

A grant goes to link ``GROUP_LINK`` of the port's group, as that register
stood when the grant was picked. Bursts are shown in order on one link. After
a move of the group to another link they can show out of order across the
two (section Meeting points). ``gnt_valid[k]`` stays high and
``gnt_data`` for link k stays unchanged until a cycle with ``gnt_ready[k]``
high. Each link has an output buffer of 8 grants. While it holds grants,
``gnt_valid`` shows them one per cycle in the order in which they were
picked, so with ``gnt_ready`` high a link can take one grant every cycle.

Scheduling
----------

A port may be picked when it is backlogged (its list holds an exchange),
eligible (its bucket is positive, and no alarm drain is pending for it), its
group's link has credit, its link's output buffer has room for every grant in
flight, and its lane is free. A pick in cycle P shows ``gnt_valid`` in cycle
P+5 if the link's output buffer is empty and ``gnt_ready`` is high.

A lane is busy for the three cycles after each of its picks, and at the phases
that its refills keep free (section Token buckets and refill), so a lane is
picked at most once in four cycles. With eligible, backlogged ports in all
four lanes and ``gnt_ready`` high, the block grants one burst in every cycle.

The pick is a round robin at four levels, in this order.

1. Lane. Round robin over the free lanes that hold a port that may be
   picked.
2. Link. For the chosen lane, round robin over the links that have credit,
   buffer room and such a port in that lane. Each lane has its own link
   pointer.
3. Group. For the chosen lane and link, round robin over the groups of that
   link that hold such a port in that lane. Each (link, lane) pair has its own
   group pointer.
4. Port. Round robin over the 16 ports of the chosen group in the chosen
   lane. Each (lane, group) pair has its own port pointer.

A pointer moves only on a pick that it decided, to the position after the
one picked. The picks of one lane therefore visit its links in turn, and the
picks of one (link, lane) pair visit its groups in turn and the ports of a
group in turn. A port that stays eligible and backlogged, on a link that
keeps credit, is picked within 256 picks of its (link, lane) pair, and a
link that keeps such a port in a lane gets at least one in four of that
lane's picks. Credit on one link never changes the order among the ports of
another.

Token buckets and refill
------------------------

Each port has a signed 24-bit bucket in bytes, a rate and a rate ceiling in
bytes per sweep (18 bits each), a hold flag and a tick epoch. A grant charges
the burst's bytes to the bucket. One burst can take the bucket below zero,
and the port then waits until refills bring it above zero again.

The refill sweep has a period of exactly 2,048 cycles. A cycle counter
starts at 0 in the cycle in which ``enq_ready`` first rises after a core
reset, and counts modulo 2,048. Port p, with lane l = p[1:0] and context
a = p[9:2], is refilled at counter value 8a + l:

    bucket = min(bucket + rate, BUCKET_DEPTH)

We call the counter value minus l, modulo 8, the lane phase. The refill reads
the bucket at lane phase 0, when the counter holds 8a + l, and writes it at
phase 3. A refill that leaves the bucket positive makes the port eligible from
phase 4, unless an alarm drain is pending for it. The lane takes no pick at
phase 4, because that grant would write its bucket in the cycle in which the
lane's next refill reads the token memory. It takes none at phases 2 and 7
either, where a grant's read or write would meet the refill's. A refilled port
can therefore be picked from phase 5, 5 cycles after the refill's counter
value. A refill never waits for other work, so every context is refilled
exactly every 2,048 cycles.

A port's bucket is charged at its grant's pick (section Meeting points gives
the order against a refill of the same port). A pick that takes the bucket to
zero or below makes the port ineligible for its lane's next pick.

Events
------

.. list-table:: ``evt_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - port
     - remote port index
   * - 11:10
     - kind
     - 1 alarm, 2 warning; 0 and 3 are not defined
   * - 31:12
     - reserved
     - must be 0

An event whose kind is not defined, whose reserved bits are not all 0, or
whose port is at or above ``NUM_PORTS`` is dropped and counted in
``EVT_DROPS``.

An alarm for port p transferred in cycle T makes p ineligible: no pick of p
happens in cycle T+3 or later until a refill or a ``CTX_TOKENS`` write after
the alarm's update has made the bucket positive again. The update follows
within 64 cycles of the transfer without contention. It cuts the rate and
drains the bucket:

    cut = rate - (rate >> ALARM_SHIFT)
    rate = cut if cut >= RATE_FLOOR, else min(rate, RATE_FLOOR)
    bucket = min(bucket, 0)

The drain removes positive tokens and keeps any debt. A refill of p that
falls between the alarm's transfer and its update adds its rate as usual, and
the update then drains that too. A grant picked before cycle T+3 still goes
out and is charged as usual.

A warning sets the port's hold flag at its update.

The restore tick is every ``TICK_SWEEPS`` sweeps (never when it is 0). At
the end of each sweep a sweep count is compared with ``TICK_SWEEPS``: when
the count plus one is at least it, a tick happens, the epoch in ``STATUS``
toggles and the count returns to 0. The count starts at 0 with the cycle
counter. The count also advances while ``TICK_SWEEPS`` is 0, and stops at
255. At a port's first refill after a tick, before the rate is added, the rate
becomes min(rate + RESTORE_STEP, RATE_CEILING) if the hold flag is clear and
the rate is below the ceiling, and the hold flag is then cleared.

``evt_ready`` is low during a core reset and the memory clear, and while any
lane's event queue could not take one more event beyond those already
accepted. Each lane's queue holds 4 events, and each lane takes one event
from its queue in every eight cycles, so an event rate of one in eight cycles
is accepted while no APB context access is waiting.

Link credit
-----------

Each link k has a signed 16-bit credit counter and an enable. A write of
``LINK_CREDIT[k]`` in which bit 30 is low loads [15:0] into the counter and
enables the link. A write in which bit 30 is high disables the link, and also
loads [15:0] into the counter, as every write of the register does; firmware
writes 0 there. A core reset disables every link. A disabled link is never
picked and ignores ``crd_return[k]``. Firmware that writes the unlisted bits
as zero works as with the first release of the block.

Each pulse of ``crd_return[k]`` adds 1. Each grant on link k subtracts its
frames. Both can happen in one cycle, and both take effect. A link has credit
for a pick while its counter, less one frame for each grant picked on it and
not yet charged, is above zero. A burst may take the counter below zero, and
the MAC paces its frames.

A write of ``LINK_CREDIT[k]`` takes effect in the ``clk`` cycle W in which the
core takes it. W ends at least two ``pclk`` periods before the access ends
(the access ends only once the core's acknowledgement has crossed back to
``pclk``). The new counter holds from cycle W+1. A pulse of ``crd_return[k]``
is counted in the cycle after it, so a pulse in cycle W-1 is lost, since the
load replaces the count. After an enabling write, pulses from cycle W on
count.

Disabling a link. After a disabling write in cycle W no pick goes to link k
from cycle W+1 on, and pulses of ``crd_return[k]`` from cycle W-1 on are
lost or ignored. A pick of
link k in cycle W itself was allowed before the write and still goes ahead.
Grants already picked for link k, at most 4 in flight and up to 8 in its
output buffer, are charged to the counter as usual, except a charge in cycle
W, which the load replaces. They reach the output buffer
within 5 cycles of their pick, and are shown on the link's grant port until
taken, whatever ``gnt_ready[k]`` does; the link's transmit engine drops what
it can't send. A disabling write to a link that is already disabled leaves it
disabled and lets no pick through. The ports of the link's groups keep their
exchanges, and are picked again once the link is enabled or their group is
moved to another link.

Idle. ``LINK_CREDIT[k]`` bit 29 (IDLE, read only) reads 1 while link k is
disabled and its output buffer is empty (``gnt_valid[k]`` low). A pick for a
disabled link can only have been made in or before the disabling write's
cycle W, and it reaches the output buffer within 5 cycles, before any later
access reaches the register, so IDLE set means that the link holds no grant
and none is in flight for it. IDLE reads 0 while the link is enabled.

Enabling a link. Firmware must write a link's credit, whether at start-up,
after a core reset or to enable it again after a disable, only once its MAC
has returned every credit of earlier grants (after a disable: once IDLE reads
1 and the MAC's link reset is done), and with the login value. The counter
then stays equal to the credits that the MAC can accept: after the enabling
write it holds the login credit less the frames granted since. A re-enable
written before IDLE is set would have the counter charge the frames of grants
picked before the disable against the new login credit. ``GROUP_LINK`` may
move a group onto or off a disabled link at any time, but firmware moves a
group off a disabled link only once IDLE reads 1 there: until then grants of
the group's exchanges can still leave on the old link, and a burst picked on
the new link could leave before them.

The function needs no register beyond those of the first release: the
disable is the enable's next state, the masks for the next pick take that
same next state, and IDLE is decoded from the enable and the output
register's valid bit. These outcomes were chosen because they need the fewest
cells (section Revision B in Siljan-TXS implementation plan).

Grant latency
-------------

A backlogged port that becomes pickable shows ``gnt_valid`` for its grant at
most 8 cycles after the cycle in which the count starts, without contention.
Without contention means that no other port can be picked in any lane, its
link has buffer room, and its link keeps credit (for a refill or a write). The
count starts as follows.

.. list-table::
   :header-rows: 1

   * - The port becomes pickable by
     - The count starts in
   * - a credit return on ``crd_return[k]`` to its link
     - the cycle in which ``crd_return[k]`` is high
   * - a refill that takes its bucket above zero
     - the cycle in which the refill writes the bucket, at lane phase 3
   * - a write of ``CTX_TOKENS`` that takes its bucket above zero
     - the ``clk`` cycle in which the write reaches the port's token word

The write of ``CTX_TOKENS`` is not seen at the ports. It reaches the token
word three to four ``pclk`` periods before the access ends, because the access
ends only once the core's acknowledgement has crossed back to ``pclk``.

Registers
---------

The APB slave decodes ``apb_paddr[11:0]`` in words. An access to an address
that is not listed, not word aligned, or a write to a read-only register ends
with ``apb_pslverr`` high and no effect. An access while the core is in reset
ends with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5458_0002
     - block identifier and version
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] clear done; [1] restore tick epoch
   * - 0x008
     - ``NUM_PORTS``
     - RO
     - parameter
     - [10:0] number of remote ports
   * - 0x010
     - ``ALARM_SHIFT``
     - RW
     - 1
     - [3:0] rate cut shift
   * - 0x014
     - ``RATE_FLOOR``
     - RW
     - 0
     - [17:0] lowest rate after a cut
   * - 0x018
     - ``RESTORE_STEP``
     - RW
     - 0
     - [17:0] rate step at each tick
   * - 0x01C
     - ``TICK_SWEEPS``
     - RW
     - 0
     - [7:0] sweeps per restore tick, 0 for none
   * - 0x020
     - ``BUCKET_DEPTH``
     - RW
     - 0x40_0000
     - [22:0] largest bucket value
   * - 0x024
     - ``GROUP_LINK``
     - RW
     - 0
     - [2g+1:2g] link of group g
   * - 0x030 + 4k
     - ``LINK_CREDIT[k]``
     - RW
     - 0
     - write: [15:0] counter value, [30] disable (1) or enable (0); read: [15:0]
       counter, [29] IDLE (disabled and output buffer empty), [31] enabled
   * - 0x040
     - ``ENQ_DROPS``
     - RO
     - 0
     - [15:0] dropped enqueues, saturating
   * - 0x044
     - ``EVT_DROPS``
     - RO
     - 0
     - [15:0] dropped events, saturating
   * - 0x080
     - ``CTX_PORT``
     - RW
     - 0
     - [9:0] port of the context access
   * - 0x084
     - ``CTX_TOKENS``
     - RW
     - 
     - [23:0] bucket of port ``CTX_PORT``
   * - 0x088
     - ``CTX_RATE``
     - RW
     - 
     - [17:0] rate of port ``CTX_PORT``
   * - 0x08C
     - ``CTX_CEILING``
     - RW
     - 
     - [17:0] rate ceiling of port ``CTX_PORT``
   * - 0x090
     - ``CTX_FLAGS``
     - RO
     - 
     - [0] hold flag, [1] tick epoch of port ``CTX_PORT``

The ``CTX_*`` registers are windows on the token word of one port. A read
returns the field as the word stands when the access reaches the token
memory. A write replaces only that field. A write of ``CTX_TOKENS`` also sets
the port's eligibility to (bucket > 0), except that a pending alarm drain
keeps it clear. With ``CTX_PORT`` at or above ``NUM_PORTS`` a context access
completes without an error, and its result is free.

Bits outside the listed fields read as 0 and are ignored on writes.

A context access waits for the memory clear to end, with ``apb_pready`` low.
Every other register access takes a bounded number of cycles of both clocks.

Reset
-----

Both resets are asynchronous inputs, synchronized inside the block. Each
clears only its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 ``pclk`` periods (40 ns)
     - all core state and registers, links disabled, then a 256-cycle memory clear
   * - ``presetn``
     - 4 ``pclk`` periods (40 ns)
     - the APB slave; an access in flight is abandoned

``rst_n`` is long enough for the APB side to see it. The core follows
``rst_n`` through a two-flop synchronizer, so its outputs respond from the
third cycle after ``rst_n`` falls, and a transfer in the first two cycles is
taken as before the reset. From then on, during a core reset the block grants
nothing, ``gnt_valid``, ``enq_ready`` and ``evt_ready`` are low
and ``crd_return`` is ignored. After ``rst_n`` rises, each lane clears its
token and list words, one word of each memory every cycle, and
``enq_ready`` and ``evt_ready`` rise when every lane is done. Grants that were
in flight at the reset are lost, and every handle is free again.

``apb_pready`` is low while the APB side is in reset. An access that starts
in the first cycle after ``presetn`` rises waits and then completes normally.
An access that ``presetn`` abandons has no effect unless the core had already
acted on it, and then it takes effect once: a register write once the core
has taken it (two to three ``clk`` cycles after its request), a context write
once its token lane has started it. The core sees the abandonment two to
three ``pclk`` periods and then two to three ``clk`` cycles after ``presetn``
falls. A context access that is still
waiting for the memory clear or its lane's slot is dropped.
The APB side sees ``rst_n`` through a two-flop synchronizer on ``pclk``. An
access that ends within four ``pclk`` periods after ``rst_n`` falls, or whose
setup phase starts less than one ``pclk`` period before ``rst_n`` rises, may
either complete or end with ``apb_pslverr``. One that completes takes effect,
and one that started before ``rst_n`` rose does so once the APB side's view of
the reset has cleared. Every other
access during a core reset, or one that a core reset interrupts, ends with
``apb_pslverr``. Two accesses on either side of either reset each
complete or end with an error, and never return the other's data.

Meeting points
--------------

Where two requests meet on one port, link or register, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - enqueue and grant of one port
     - exchanges are granted in enqueue order; an enqueue to a port whose
       last exchange is being granted is appended after it
   * - push behind an exchange that is being granted
     - every burst carries its own exchange's bytes, frames and tag
   * - alarm and grant of one port
     - a grant picked before T+3 is charged, then drained by the update
   * - alarm and refill of one port
     - the refill counts, then the update drains it
   * - credit return and grant on one link
     - both change the counter in the same cycle
   * - grant and refill of one port
     - a grant picked before the refill's counter value is charged before the
       refill adds the rate; one picked in that cycle or later is charged
       after it, which matters where ``BUCKET_DEPTH`` clips the sum
   * - ``CTX_TOKENS`` write and a grant or refill of the port
     - the order is free; the result is one of the two orders
   * - two APB accesses across a reset
     - each completes or ends with an error; never the other's data
   * - ``GROUP_LINK`` write and picks of the group
     - picks after the write use the new link, grants in flight keep theirs
   * - ``LINK_CREDIT[k]`` write in cycle W and a ``crd_return[k]`` pulse
     - a pulse in cycle W-1 is lost (the write's value is loaded); a pulse in
       W or later counts after an enabling write and is ignored after a
       disabling one
   * - disabling ``LINK_CREDIT[k]`` write in cycle W and a pick of link k
     - a pick in cycle W goes ahead, is charged and is shown on the grant
       port; no pick from W+1; a charge in cycle W is lost, since the load
       replaces it
   * - disabling ``LINK_CREDIT[k]`` write and grants in link k's buffer
     - they stay shown until taken; IDLE reads 1 once the buffer is empty
   * - disabling write to a link that is already disabled
     - the link stays disabled; no pick in cycle W+1 or later
   * - ``GROUP_LINK`` write that moves a group onto a disabled link
     - the group's ports wait, keeping their exchanges, and are picked once
       the link is enabled; other links' picks go on
   * - ``GROUP_LINK`` write that moves a group between enabled links
     - picks from the next cycle use the new link; grants already picked stay
       on the old link until taken, so the bursts of one exchange can show out
       of order across the two links, and its handle is free once its last
       burst shows, on either link
   * - ``GROUP_LINK`` write that moves a group off a disabled link
     - picks from the next cycle use the new link; grants already picked stay
       on the old link until taken (firmware waits for IDLE first)
   * - core reset with a link disabled
     - every link is disabled and every counter 0, as after any core reset
