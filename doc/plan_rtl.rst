Siljan-TXS microarchitecture as built
======================================

The RTL picks one remote port per ``clk`` cycle in ``txs_sched``, carries the
pick through a five-stage grant pipeline in ``txs_grant``, and keeps the state
of each port in three kinds of memory: a token word and a list word in the
port's lane, and a descriptor word for each pending exchange. Every memory is
single-ported, so each one runs a short read-modify-write pipeline with
forwarding, and the cycles in which a lane may start work are fixed by rules
that the scheduler's lane-busy mask enforces. This page describes the units
as they are written under ``rtl/``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``txs_sched``
     - ``u_sched``
     - round robin over links, lanes, groups and ports; lane-busy mask;
       registered link mask
   * - ``txs_elig``
     - ``u_elig``
     - eligibility and backlog vectors, 1,024 bits each
   * - ``txs_token_lane``
     - ``g_lane[k].u_token``
     - token memory of lane k, grant charge, refill, event update, context
       access, clear
   * - ``txs_list_lane``
     - ``g_lane[k].u_list``
     - list memory of lane k, push and pop, clear
   * - ``txs_desc_bank``
     - ``g_lane[k].u_desc``
     - descriptor memory k (handles with handle[1:0] = k) and its write buffer
   * - ``txs_grant``
     - ``u_grant``
     - grant pipeline P+1 to P+4, output buffer of each link
   * - ``txs_enq``
     - ``u_enq``
     - enqueue checks, handle-busy vector, payload post and push request
   * - ``txs_ratectl``
     - ``u_ratectl``
     - memory clear, sweep counter, restore tick, event checks, alarm fast
       path, lane event queues
   * - ``txs_credit``
     - ``u_credit``
     - link credit counters and the masks for the next pick
   * - ``txs_apb``, ``txs_regs``
     - ``u_apb``, ``u_regs``
     - APB slave in ``pclk``, request bridge and register file in ``clk``

Each memory sits in a wrapper instance ``u_sram`` with the macro inside as
``u_macro``, so the floorplan finds ``g_lane[k].u_token.u_sram.u_macro`` and
its list and descriptor neighbours by name.

Memory words
------------

The layouts are defined once, as packed structures in ``txs_pkg``.

.. list-table:: Token word (``fakeram_256x64``, address p[9:2] in lane p[1:0])
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - bucket in bytes, signed
   * - 41:24
     - rate in bytes per sweep
   * - 59:42
     - rate ceiling
   * - 60
     - hold flag
   * - 61
     - tick epoch of the last refill
   * - 63:62
     - zero

.. list-table:: List word (``fakeram7_256x32``, address p[9:2] in lane p[1:0])
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - head handle
   * - 19:10
     - tail handle
   * - 27:20
     - bursts left in the head exchange, 0 for an empty list
   * - 31:28
     - zero

.. list-table:: Descriptor word (``fakeram_256x128``, address handle[9:2] in bank handle[1:0])
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - enqueue payload, laid out as ``enq_data``
   * - 105:96
     - handle of the next exchange of the port
   * - 113:106
     - burst count of the next exchange
   * - 127:114
     - zero

Grant pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - P
     - pick; the picked lane is busy for P+1 to P+3
   * - P+1
     - token and list reads in the lane
   * - P+2
     - list word (with forwarding) gives head h and count c; descriptor read of
       h; backlog outcome registered into ``txs_elig``
   * - P+3
     - merged descriptor gives bytes, frames, index, first and last; new token
       and list words computed; link charged; eligibility outcome registered
   * - P+4
     - token and list writes; grant word into the link's output buffer
   * - P+5
     - ``gnt_valid``, if the buffer was empty and ``gnt_ready`` high

The backlog is kept when c > 1, when head and tail differ, or when a push to
the same list is one stage ahead (it has read the list but not yet written
its new tail). The eligibility outcome is "bucket minus bytes is zero or
less", and a grant can only clear the bit. Because the clear arrives late in
P+3, it is registered per lane in ``txs_elig`` and masks the bit at once,
while the stored bit is cleared a cycle later. No other write can reach that
bit in P+4, since no background op of the lane starts in the cycle after one
of its picks.

Memory slots and forwarding
---------------------------

Both lane memories run the same four stages: read (R), data (D), compute (C)
and write (W). A grant reads at P+1 and writes at P+4, and a background op
reads at t and writes at t+3, so every op writes three cycles after it reads
and one memory access is made per cycle. Whole words are forwarded from W
into D (the data of a read that the write overtook) and from W into C (a read
one stage behind the write). Both selects are registered a stage ahead. Two
ops on the same word are therefore always seen in memory order.

The slot rules are:

- A background op may read at t only if no pick of the lane happened at t-4
  and none happens at t-1. The pick at t-1 is this cycle's scheduler output.
  The op then holds the lane's pick at t+2 through ``hold``.
- The refill of lane l reads at sweep phase l (counter modulo 8). The
  scheduler keeps phases l+2, l+4 and l+7 free of picks of lane l.
- In the token lane, events and context accesses use only phase l+4. While
  one waits, the scheduler also keeps phases l and l+3 free, so the slot is
  certain. Background ops of a token lane are therefore never in flight
  together, and only grants, which change nothing but the bucket, are ever
  forwarded into them. This lets the D stage compute the restored rate and
  the alarm's shift from the memory word, and leaves only the bucket for C.
- In the list lane a push may use any cycle that the first rule allows.

With pushes waiting, the same phases l and l+3 are kept free in the list lane
as well. Lanes picked at phases l+1 and l+5 give one grant per cycle over the
four lanes and lose nothing to the refill.

Descriptor write buffer and merge
---------------------------------

Each bank holds one full entry (a new exchange's payload, posted by
``txs_enq`` before the push starts) and two partial entries (an old tail's
next handle and next count, posted by the push in its C stage, one cycle
before the list write). A link for a handle whose full entry is still held
merges into that entry. A new full entry drops any stale link left for the
same handle by its previous exchange.

A grant read has the memory whenever it wants it. In other cycles the bank
writes a full entry, or completes a partial entry by a read followed by a
write in the next free cycle, taking the payload straight from the read data
and the link from the entry. A grant read at P+2 that displaces such a write
makes the bank read again later. At P+3 the bank merges into the read data
any entry that it still holds for the handle: the whole word from a full
entry, the next fields from a partial one.

``txs_enq`` starts a push only if every bank has more free partial entries
than there are pushes in flight before their C stage, so a link can always
be posted.

Scheduler
---------

The requests are the AND of the eligibility and backlog vectors. For every
lane and group, the 16 requests of the group in that lane are ORed and picked
by the (lane, group) port pointer, all 64 in parallel. For every link and
lane, the groups of that link (from ``GROUP_LINK``) with requests in that
lane are picked by the (link, lane) group pointer, 16 in parallel. Each link
then picks a free lane by its own lane pointer, and the link pointer picks
among links that have a free lane with requests and pass the link mask. The
final select takes the lane, group and port of the chosen link.

The loop holds only these selects and the pointer updates. The lane-busy mask
and the link mask are registered and act per lane and per link. The link mask
comes from ``txs_credit`` twice, as if the current pick went to the link and
as if it did not, so the scheduler only chooses one of the two bits. The
pointer enables are decoded per link from that link's own lane and group
picks, so that no enable waits for the last mux.

Alarm path
----------

An event is registered at its pin in T+1, checked, and an alarm for a port
below ``NUM_PORTS`` is registered again as a clear in T+2 next to the
vector, so the bit is clear from T+3 on. The event enters its lane's queue of
four at the end of T+1 and waits there for the token lane's slot. In its D
stage the update shifts the rate, and in C it cuts the rate and drains the
bucket to ``min(bucket, 0)``.

A drain is pending while its alarm sits in the pin register or in the lane's
queue; once the update has started, no other background op of the lane can
reach W before it. Refills and ``CTX_TOKENS`` writes compare their context
with these entries in their C stage and then write the bit as "bucket above
zero and no drain pending". A 1,024-bit pending vector is not needed.

Refill and restore tick
-----------------------

The sweep counter is 0 in the first cycle of ``enq_ready`` after the clear and
counts modulo 2,048; lane l refills context a with its read at counter value
8a + l. The tick epoch is captured when the refill reads. If the word's epoch
differs from it, the D stage applies the restore step (unless the hold flag is
set or the rate is at its ceiling), clears the hold flag and stores the new
epoch. The C stage adds the rate and limits the bucket to ``BUCKET_DEPTH``.
The new eligibility is written with the memory write at t+3, so the port can
be picked from t+4.

At the end of each sweep the sweep count is compared with ``TICK_SWEEPS``.
A tick happens when the count plus one is at least the register value and
the register is not 0.

Enqueue and events
------------------

``enq_data`` is registered at the pin and stays there while the exchange is
checked, posted and pushed. In its first cycle it is dropped if its handle is
busy, its port is at or above ``NUM_PORTS`` or it has no bursts. ``enq_ready``
falls for one cycle after each transfer and rises again in the cycle after
the push starts, so enqueues come at most every second cycle. A handle is
busy from the cycle after its transfer until the cycle in which its last
burst first shows on ``gnt_valid``. Link output registers can show several
last bursts in one cycle, so the vector has one clear port per link.

``evt_ready`` is registered and leaves room in every lane queue for the event
in the pin register and one more, because the lane of the next event is not
known when the flag is set.

Credit and output buffers
-------------------------

Each link has a signed 16-bit counter, enabled by the first ``LINK_CREDIT``
write after a core reset. Returns are registered at the pin and ignored while
the link is disabled. A grant's frames are charged at P+3, and until then the
grant counts as one frame in flight. The credit test is "counter less frames
in flight above zero", and the room test allows at most eight grants per link
between the pick and the output register. The room test ignores the pop of
the current cycle, which costs at most one cycle and keeps ``gnt_ready`` out
of the mask.

A link's buffer is the output register and a FIFO of seven. ``gnt_ready``
drives the register's load enable and the FIFO's read pointer directly. A
grant bypasses the FIFO when it is empty and the register is free.

APB bridge
----------

``txs_apb`` registers the APB inputs and serves an access phase by raising a
request with address, data and direction held in a gated register bank. The
core side synchronizes the request, answers a plain register at once and a
context access after its token-lane op, and holds the acknowledge and the
response until the request falls. The APB side synchronizes the acknowledge
and takes the response. It also synchronizes ``rst_n``: an access that finds
the core in reset, or whose request is still open when the core enters reset,
ends with ``pslverr``. After a core reset the core side serves no request
until it has seen the request low, so an access cut off by the reset is never
carried out later.

Decoding is on the core side. Unaligned and unlisted addresses and writes to
read-only registers return an error with no effect. A context access waits for
the clear to end and then takes the token lane's next background slot.

Reset and clear
---------------

Each reset passes a two-flop synchronizer (``txs_reset_sync``), which
``scan_mode`` bypasses, and is used synchronously. After ``rst_n`` the
sequencer in ``txs_ratectl`` writes zero to word n of every token and list
memory in cycle n, for 256 cycles, with no other op allowed. Then
``clear_done`` rises, the sweep counter starts, and ``enq_ready`` and
``evt_ready`` may rise. The descriptor memories are not cleared, because
every word is written before a grant reads it.

Clock gates
-----------

Every gate is a ``txs_clock_gate`` instance (``ICGx1_ASAP7_75t_R`` with its
test enable on ``scan_en``), and every enable includes its domain's
synchronized reset, so a synchronous reset reaches an idle bank.

.. list-table::
   :header-rows: 1

   * - Bank
     - Enable
   * - token and list lane pipeline registers (8 gates)
     - an op starting or in any stage
   * - output buffer FIFO entries (28 gates)
     - a write into the entry
   * - descriptor full entry payload (4 gates)
     - a payload post
   * - register file
     - a register write
   * - APB request and response banks (2 gates, ``pclk``)
     - a new request, an answer

Size
----

A trial synthesis at the SS corner, RVT only, with a 1,176 ps clock gave about
51,000 cells and 8,700 registers, of which the three 1,024-bit vectors and the
output buffers make up about 5,100.
