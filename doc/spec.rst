==========================
Bowfin-FEX specification
==========================

Bowfin-FEX is the flow timeout and export slice of the telemetry appliance
chip. The chip carries 16 slices, and each slice keeps the records of 2,048 of
the 32,768 active flows of the chip, chosen by key hash. Updates arrive from
the classifier on the west edge at up to one per cycle, and each is folded
into the 256-bit record of the flow by a read-modify-write in one of eight
banks. A sweeper walks a timing wheel one slot per tick and checks each flow
on the chain of the slot against its timeout profile. A flow that has timed
out is released to the classifier and its record leaves the east edge as two
256-bit AXI4-Stream beats. Any other flow is filed again at its next deadline.

The block is one level, ``fex``, laid out flat in ASAP7 at 900 MHz. It holds
20 SRAM macros and, at the delivered queue depth, 75,508 standard cells after
synthesis of the frozen RTL (sign-off size check, run clean-92db7fd), well
above the planning estimate of 49,000. A hardened
sub-partition would still buy nothing, so the flat timing of ``fex`` is the
timing of the block. Ports, fields, registers and the outcome of colliding
requests are given in the interface specification. Clocks, resets, pin sides
and the power feed as seen by the chip are given in the integration notes.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Module
     - Placed in
     - Function
   * - ``ingress``
     - west end of the spine
     - Pin registers, skid FIFO, bank credits, dispatch in acceptance order,
       close tokens on a second lane
   * - ``release_port``
     - west end of the spine
     - Release handshake, close token into the ingress order
   * - ``bank_queue`` (8)
     - spine
     - Queue of ``BANK_QUEUE_DEPTH`` entries plus three landing entries,
       merging
   * - ``bank`` (8)
     - channels
     - Read-modify-write of the record and state macros, sweeper port,
       write buffer, insertion and close registers
   * - ``bank_hazard`` (8)
     - channels
     - Row compare and forwarding from the merge stage and write buffer
   * - ``wheel``
     - spine centre
     - Head and tail macros, one ordered queue of slot starts and insertions,
       head cache
   * - ``sweeper``
     - spine centre
     - Tick, chain walk, timeout tests, expire or reinsert, link-write queues
   * - ``export_queue``, ``export_stream``
     - east end of the spine
     - Record gather, 64-record queue, two-beat stream
   * - ``ahb_slave``, ``core_registers``
     - north band, spine
     - AHB-Lite slave (fabric clock), configuration and counters (core
       clock), four-phase handshake between them
   * - ``sram_record``, ``sram_state``, ``sram_wheel``, ``sram_export``,
       ``clock_gate``, ``sync_bit``, ``reset_sync``
     - with their users
     - Wrappers. Macros, clock gates and synchronizers are instantiated
       only through these.

A handle is 11 bits. Bits [2:0] select the bank and bits [10:3] the row, so
consecutive handles fall in different banks.

Memories
========

All macros are single-port kit macros without write mask. The project provides
one behavioural model per macro type in ``model/sram``, because the 64x256
macro ships without a model. The same models serve the testbench, gate-level
simulation and equivalence. Their read port behaves as the kit's macros do:

* ``rd_out`` is loaded in every cycle with ``ce_in`` high, a write cycle
  included, and a write cycle returns the word stored before the write,
* after a cycle with ``ce_in`` low, ``rd_out`` is unknown.

A write replaces the whole word. The kit's models OR the write data into the
stored word instead, which is why the project does not use them.

The design takes read data only in the cycle after the read that produced it
and never relies on ``rd_out`` holding across an idle or write cycle. The
export queue, which can hold a record for many cycles while the stream waits,
reads its head record again until the record leaves (section Release, close
and export).

.. list-table::
   :header-rows: 1
   :widths: 22 8 30 40

   * - Macro
     - Count
     - Role
     - Word
   * - ``fakeram7_256x256``
     - 8
     - record, one per bank
     - key, byte count (40), packet count (24), first seen, last seen
   * - ``fakeram7_256x32``
     - 8
     - state, one per bank
     - link, profile, TCP flags, state, count limit
   * - ``fakeram7_256x32``
     - 2
     - wheel A and wheel B
     - valid and handle
   * - ``fakeram7_64x256``
     - 2
     - export queue
     - beat 0 of 64 records in one, beat 1 in the other

The record word is exported unchanged as beat 0, and its layout is given with
the export stream in the interface specification. The state word is internal.

========  =========================================================
Bits      State word field
========  =========================================================
10:0      link, the next handle on the wheel chain
13:11     timeout profile
21:14     accumulated TCP flags
23:22     state: 0 free, 1 active (2 and 3 are not written and read as free)
24        count limit
31:25     spare, written 0
========  =========================================================

A wheel word holds the handle in bits 10:0 and a valid bit in bit 11, and
bits 31:12 are written 0. Head and tail pointers are interleaved by slot
parity. Wheel A word *s* holds the head of slot *s* when *s* is even and the
tail when *s* is odd, and wheel B holds the reverse. The head and tail of a
slot are then in different macros, so a slot start reads both in one cycle,
and insertions into random slots load the two macros evenly.

Memory contents are unknown after power-up. After each core reset the block
writes all state words free and all wheel words empty, all macros in
parallel over 256 cycles, before the west ports accept anything. A record word
is not read before a new flow has written it.

The kit gives the macros typical timing and power views only. The constraints
use the typical timing at every corner with a derate of 10% each way on the
macro delays, so setup and hold slack on any path into, out of or through a
macro is an estimate. The power of the macros is an estimate too, and the IR
analysis takes 6 mW for each 256x256 macro, 1.5 mW for each 256x32 and 3 mW
for each 64x256. Every power and IR-drop figure of the block is therefore an
estimate, and so is every slack figure whose path meets a macro.

Update pipeline
===============

======  ==========================================================  ======================
Edge    Stage                                                       Unit
======  ==========================================================  ======================
E0      accepted into the west pin register                         ``ingress``
E1      skid FIFO, bank decode, credit check                        ``ingress``
E2      transport register toward the channel of the bank           ``ingress``
E3      enqueued, or merged into the tail entry                     ``bank_queue``
E4      record and state macros read                                ``bank``
E5      forward select, merge, write register                       ``bank``, ``bank_hazard``
E6      record and state written                                    ``bank``
======  ==========================================================  ======================

An update is stored at E6, six cycles after it is accepted. The limit is seven
cycles without contention. The merge at E5 adds the packet count and the
40-bit byte count, replaces the last-seen time and ORs the TCP flags. The
forward select and the byte add are fixed to one cycle.

Skid FIFO and credits
---------------------

``upd_ready`` is a flop output computed from skid FIFO occupancy. It does not
depend on the bank state of the current cycle, because the west budget leaves
no time for that. The ingress dispatches in acceptance order and holds one
credit count per bank. Dispatch takes a credit, and the queue returns it when
the entry issues or when the update merges. A bank without credit stalls
dispatch, which fills the skid FIFO and lowers ``upd_ready``.

The skid FIFO holds five entries. ``upd_ready`` is raised for the next cycle,
and the release port may offer a new handle, only while

   *count* + *write* - *dispatch* + ``upd_ready`` + ``rel_valid`` <= 3

where *count* is the FIFO occupancy, *write* and *dispatch* are the entries
written and dispatched in this cycle, and the two port outputs are their
current flop values. Up to one update and one close token can then arrive
behind a ready or an offer that is already on the port, and a close token
always finds its place.

Each bank queue has ``BANK_QUEUE_DEPTH`` entries plus three landing entries.
``BANK_QUEUE_DEPTH`` is a parameter of ``fex``, allowed from 2 to 6. It is
delivered at 2, the depth that came nearest to the cell estimate when the
block was synthesized at every allowed depth (run record Bank queue depth from
trial synthesis). The landing entries cover the credit round trip. A dispatch
decision in cycle *c* lands and merges at *c* + 1, the credit returns through
a register at the queue, the ingress counter is updated at *c* + 2, and the
credit can be used again at *c* + 3. The ingress counts credits for all
``BANK_QUEUE_DEPTH`` + 3 entries, so dispatch stalls only when at least
``BANK_QUEUE_DEPTH`` entries wait in the queue, and a stream of updates to one
handle merges at one per cycle (design review S5).

Merging
-------

An update without the new-flow bit merges into the tail entry of its bank
queue when that entry is an unissued update of the same row and does not
issue in that cycle. Otherwise the update takes an entry of its own. New flows
and closes never merge, and nothing merges into them. Two consequences follow:

* A stale update of a released handle cannot absorb the next flow on that
  handle (design review R6).
* An update behind a new flow that turns out to be a duplicate still applies
  to the existing flow, so the record does not depend on bank timing (design
  review S4).

Merging into an entry stops once its packet delta reaches 2^23 or its byte
delta reaches 2^39. When the result of a merge reaches 2^23 packets or 2^39
bytes, the bank sets the count-limit bit of the state word. Packet lengths are
16 bits (at most 65,535 bytes), so a flow needs more than 2^23 packets to reach
2^39 bytes, and the packet mark is always reached first.

Updates to one flow that are not back to back meet in the bank pipeline
instead, where the hazard unit forwards the newest value of the row.

Bank engine
===========

Each bank runs one ordered read-modify-write pipeline over its record and
state macros. Work comes from the bank queue (update, new flow, close) and
from the sweeper port (sweep read, link write). Results pass through a write
register into a two-entry write buffer that drains into free port cycles. The
two macros are scheduled separately, so a link write uses only the state
macro.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Operation
     - Record
     - State
     - Result
   * - Update
     - read, write
     - read, write
     - Counts added, last seen replaced, flags ORed. An entry that finds the
       state free is dropped, and ``UPDATES_STALE`` counts every update
       merged into it (design review S7).
   * - New flow
     - write
     - read, write
     - Record started, state active, link kept. Dropped and counted when the
       state is already active. Otherwise the insertion register is loaded.
   * - Close
     - read
     - read, write
     - State written back free with its other fields kept. The final record
       and state go to the close register.
   * - Sweep read
     - read
     - read
     - First seen, last seen and the state word go to the sweeper, one cycle
       after the grant.
   * - Link write
     - none
     - read, write
     - Link replaced, other fields kept.

No operation writes a field that it did not read in the same pass, so a link
write and an update to one state word keep both changes. The merge stage
compares its row with the write register and the write buffer as they stand
in the merge cycle and takes each field, record or state, from the youngest
entry that holds it, and otherwise from the macro data read at E4. A sweep
read returns the newest value through the same forwarding.

Port schedule
-------------

A macro port serves one access per cycle. The port goes to the first of these
that has work:

1. the initialization write after a core reset,
2. a full write buffer, which drains its oldest entry,
3. the write owed to the queue, two cycles after a queue read that was due,
4. a due queue read (see below), ahead of the sweeper port,
5. the sweeper port,
6. a queue read,
7. the oldest pending write.

A full write buffer goes ahead of the sweeper, so a chain that stays in one
bank slows the sweep instead of losing a write (design review R3). A wait
counter counts the cycles in which the queue head could issue but was passed
over. After seven such cycles the head is due. A run of sweeps in one bank
then delays the queue head by at most nine cycles (seven, and two for a full
write buffer) instead of stopping updates to that bank for hundreds of cycles
(design review S2).

Insertion and close registers
-----------------------------

A new flow, a duplicate included, issues from the bank queue only when the
insertion register of the bank is free, counting a new flow that is already
in the read stage. A close issues only when the close register is free in
the same way. A head that waits for either register starts the wait count
again. The pipeline itself never stalls, so the sweeper port stays open while
insertions are backed up and no insertion is lost (design review S1). Because
the merge stage never waits, the write buffer can never drain under a close
that still has to take the buffer's data (design review S9). The entries
behind a waiting new flow or close wait with it.

The insertion register offers the new flow to the wheel, and the close
register offers the final record to the export gather. ``ins_ready`` and
``cl_ready`` come from flops, so a bank hands over at most one new flow every
two cycles.

Wheel
=====

The wheel has 256 slots. A time *t* falls in slot ``(t >> TICK_SHIFT) mod
256``, where ``TICK_SHIFT`` is a register, so a tick is a power of two
microseconds (1,024 us at the reset value). Slot starts and insertions are
executed from one ordered command queue of four entries. The commands of the sweeper (slot starts and
reinsertions) have priority, and insertions of new flows fill the free
cycles, taking the insertion registers of the banks in turn. A slot start
therefore never falls between the head read and the write of an insertion
(design review R4).

An insertion prepends. The wheel reads the head of the slot, writes the new
handle as head, writes the tail too when the chain was empty, and sends a link
write (the new link is the old head) to the link-write queue of the flow's
bank in the sweeper. Each bank has a two-entry link-write queue, and a sweep
read takes the sweeper port ahead of a queued link write. A head cache of
four entries holds the heads of the slots written last, so an insertion into
a cached slot skips the head read. The cache is cleared at every slot start,
because a cleared slot would otherwise link a reused handle to itself. A slot
start waits until every earlier link write has reached its bank, so no sweep
read of the new chain can overtake the link of a flow on it. When an
insertion finds its slot empty, the link that it writes is not used, because
the walk stops at the tail.

The target slot of an insertion is computed as the command leaves the queue:

   target = *P* + clamp(*L* + *A*, 1, max(``REVISIT_LIMIT``, 1))

*P* is the slot of the latest slot start ahead of the command, *L* is the slot
of ``time_now`` minus *P*, which is how far the sweeper runs late, and *A* is
the distance in slots from the slot of ``time_now`` to the slot of the
deadline (0 when the deadline has passed, 255 when it is 256 slots or more
ahead). The target is therefore one to 255 slots ahead of the slot that the
sweeper has started, and a sweeper that runs late never has a flow inserted
behind it or into the slot it is starting.

The deadline of a new flow is its timestamp plus the shortest of its
profile's FIN-or-RST idle timeout, its active timeout, and, when the packet
carried neither FIN nor RST, its idle timeout. The deadline of a reinsertion
is given in section Sweeper.

A new flow is inserted only after its bank has executed the new-flow
operation, and its link write travels the same sweeper port as any later
sweep read of the flow. A sweep read therefore cannot see a state before the
record exists, or a link before it is written.

Sweeper
=======

The sweeper keeps its position as the slot it started last. A core reset
puts it at slot 0. While ``CONTROL`` bit 0 is set and its position differs
from the slot of ``time_now``, it starts the next slot as soon as the walk of
the previous one has ended. At each slot start it reads the head and tail of
the slot, clears both, and walks the chain by links until it has handled the
tail. Each step is a sweep read. The link returns into the next-handle
register, and the next sweep read leaves on the following cycle, so a walk
takes two cycles a flow. The link of a flow cannot change while its chain is
walked, because an insertion writes only the link of the inserted flow. A
flow whose state reads free during a walk is counted in ``FLOWS_SWEPT`` and
dropped from the chain.

The sweep data of each read enters a two-entry buffer and passes from it
through the age, check and decide stages to the output stage, which reinserts
the flow or reserves an export slot and hands the handle to the release port.
Each buffer entry keeps ``time_now`` as registered in the cycle of its read,
and the three stages carry that time with the flow. The ages and the
reinsertion deadline count from it, because an entry can wait in the buffer
while the output stage waits for the release port or an export slot, and an
update accepted during that wait is not in the record that was read.

After a core reset, after ``CONTROL`` bit 0 is set again, and after a change
of ``TICK_SHIFT``, the sweeper starts behind ``time_now`` and catches up one
slot at a time. An empty slot takes about seven cycles, so 255 slots take
about 1,800 cycles plus the walks of the filled ones. The interface
specification (section Expiry timing) gives the bounds that hold once it has
caught up.

Expiry test
-----------

Ages are taken in 32-bit modular arithmetic, ``idle age = time_now -
last_seen`` and ``active age = time_now - first_seen``, where ``time_now`` is
the value that the sweeper registers with the record of the sweep read. An age
with bit 31 set comes from a packet timestamp slightly ahead of ``time_now``
and counts as zero in both tests (design review S6). A flow has expired when any of these
holds:

* the count-limit bit of its state is set,
* the idle age reaches the idle timeout of its profile, or the FIN-or-RST idle
  timeout once either flag has been seen,
* the active age reaches the active timeout of its profile.

The sweeper tests them in that order and reports the first that holds as the
reason. The interface leaves the order of idle and active free, because the
cycle of the decision cannot be seen at the ports. An expired flow is released and exported. Any other flow is
reinserted with the deadline

   ``time_now`` + min(idle time left, active time left, FIN-or-RST idle timeout)

with the same ``time_now``, and where the FIN-or-RST idle timeout takes part
only while the flow has seen neither flag, so that a FIN or RST arriving later
still shortens its life (design review R2). The wheel then caps the distance at ``REVISIT_LIMIT``
slots and 255 slots. No flow is exported before its deadline, because each
decision is taken on real ages.

Time limits
-----------

Packet timestamps and ``time_now`` count microseconds. Three rules keep the
modular arithmetic and the counters sound. The block does not check them, and
you must keep them when you program the registers. *L* is the longest time
that the sweeper runs behind ``time_now``. It stays within one tick while the
walk of a slot fits in a tick and the release and export ports are taken at
rate. A walk takes at most 4,096 cycles (2,048 flows at two cycles), or 6,144
cycles when a whole chain sits in one bank.

1. ``TICK_SHIFT`` is at most 24. A 32-bit time then wraps after a whole number
   of wheel turns (2^32 / 2^24 = 256 slots), so the slot sequence stays
   continuous across the wrap.
2. Real ages stay below 2^31 us (about 35.8 minutes). A flow passed its
   previous visit with ages below its timeouts, so at the next visit an age is
   below the timeout plus the revisit span. For each profile in use, the
   largest of its three timeouts, plus ``REVISIT_LIMIT << TICK_SHIFT``, plus
   *L*, must stay below 2^31 us.
3. Counters are visited before they wrap. From the count-limit mark a flow
   needs at least 2^23 more packets to wrap its packet count (its byte count
   is then below 2^39 and needs more than 2^23 packets to wrap), which at one
   update per cycle is 2^23 cycles, 9.32 ms. The span ``REVISIT_LIMIT <<
   TICK_SHIFT`` us, plus *L*, plus the longest wait for ``rel_ready``, must
   stay below 9.32 ms.

The reset values meet the third rule. ``REVISIT_LIMIT`` resets to 8 and
``TICK_SHIFT`` to 10, so the span is 8 x 1,024 us = 8.19 ms, which leaves
1.13 ms for *L* and the release wait. If you raise ``TICK_SHIFT``, lower
``REVISIT_LIMIT`` so that the product stays below about 9,000 us.

Release, close and export
=========================

The ordering point of a flow is the cycle *T* of its release handshake on
``rel_valid`` and ``rel_ready``. All updates accepted at or before *T* are
counted in the exported record, and none accepted after *T* is. In cycle *T* a
close token for the handle enters the ingress order directly behind the update
accepted in that cycle, on a second dispatch lane, so tokens take no update
bandwidth. The token reaches the bank queue behind all earlier updates to
that bank and ahead of all later ones. The close reads the final record and
frees the state. A later update without the new-flow bit finds the state free
and is dropped and counted. A later new flow for the handle starts a fresh
record after the close.

Before it hands a flow to the release port, the sweeper reserves one of the
64 export slots, so a close never waits for space, and the skid FIFO rule
keeps a place for the close token. The release port holds at most one handle
waiting behind the one on the port. ``rel_handle`` loads only while nothing is
offered, so each handle is offered once and releases leave at most one every
two cycles. A release always precedes its record on the stream. The slot is
returned when beat 1 of the record leaves. While the stream is held, the
queue fills with exactly 64 released records, and the sweeper then waits with
the next expired flow.

The export gather takes close records from the close registers of the banks,
one record per cycle while the export queue is empty and one every two
cycles while records pass through the macros. Beat 1 carries ``time_now`` as
registered inside the block in the cycle the gather takes the record. At one
record per two cycles the two export macros run at full bandwidth, each
taking one write and one read per record. An empty queue is bypassed, so a
record can leave without waiting for a macro read.

A record in the macros leaves from the head of the queue. Because the macros
keep read data for one cycle only, both macros read the head record in every
cycle that no gather write takes, until its beat 0 leaves. A register
(``read_ready``) marks the cycle after a read of the head, and beat 0 leaves
only in such a cycle, driven from the read data. In the cycle that beat 0
leaves, beat 1 is loaded into the summary register, which then drives the
stream, and the read pointer moves to the next record, whose first read can
issue in the same cycle. A gather write goes ahead of a read in every cycle
but one: in the cycle that beat 1 leaves with a record in the macros, the head
is read, and a record waiting in the gather register is written in the next
cycle instead. Beat 0 of the next record then leaves in the cycle after beat 1,
so records leave at one every two cycles while they wait in the macros and the
stream takes every beat. No record is taken from the banks in the cycle that a
write waits, because the gather register is loaded only every other cycle while
records pass through the macros.

Elsewhere a gather write still goes ahead of a read. While the stream holds a
waiting beat 0 and a write takes the macros, the head is read again in the next
free cycle, so beat 0 can leave one cycle after the stream is ready again. The
first record written into an empty queue while beat 1 of the record before
leaves also waits one cycle for its read.

Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - Figure
     - Target
     - How it is reached
   * - Updates
     - one per cycle with handles spread across banks
     - Each bank sees one update in eight, a quarter of its port. The update
       target is for ordinary updates. New flows are taken at about one per
       two cycles, the rate of wheel insertions.
   * - Sweep
     - one flow per two cycles
     - Two-cycle link loop, sweeper ahead of the queue at the banks.
   * - Export
     - one record per two cycles
     - Stream rate, queue bypass, head read ahead of a gather write in the
       cycle that beat 1 leaves.
   * - Latency
     - at most 7 cycles, acceptance to stored record
     - Six cycles by construction.

The testbench reports ``update_rate_pct`` and ``sweep_rate_pct`` from the run
``+test=workload``. The first is 100 times the accepted updates over the
cycles of a window in which ``upd_valid`` is held high. The second is 200
times ``FLOWS_SWEPT`` over ``WALK_CYCLES`` in the same window. The goals are
100 and 99. Counted access by access, the workload keeps the state macro ports about
44% busy and the record macro ports about 38%.

Two skewed cases are slower by design. With all updates going to one bank and
to distinct flows, the bank completes one read-modify-write per two cycles, so
the sustained rate is about 50%. At the delivered depth the testbench measures
49.72% (``+test=skewed``). A burst is taken at full rate until the queue
credits and the skid FIFO are used up. With a whole chain in one bank, a
swept flow costs up to three state macro accesses, paced by the write buffer.
The testbench measures 76.19% of the two-cycle sweep rate for a chain in bank
0, about one flow per 2.6 cycles (``+test=wheel``). Updates spread over all
banks still pass at full rate during such a walk.

Behind a held stream with all 64 export slots taken, records leave from the
macros at the export rate once the stream is ready again, and each leaving
record frees a slot for the next release. The testbench counts 800 records and
797 releases in the 1,600 cycles after ``exp_tready`` rises
(``export_rate`` in ``+test=stalls``).

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 30 20 34

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Registers
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - 30 / 8 ps
     - all but the AHB side
   * - ``clk_fabric``
     - 2.5 ns (400 MHz), asynchronous to ``clk_core``
     - 75 / 8 ps
     - AHB slave and its half of the handshake

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are 1, and the clock gates are open through their
test enable.

Each reset is asserted asynchronously and released through a two-flop
``reset_sync`` in its own domain. These two flops per domain are the only
flops with an asynchronous reset and are left out of scan. Functional
registers use a synchronous reset from the synchronizer output where they
need one, because no ASAP7 scan flop has an asynchronous reset. Wide data
registers have no reset. In test mode the synchronizer outputs follow the
reset pins.

The synchronized core reset also gates ``upd_ready``, ``rel_valid`` and
``exp_tvalid`` after their flops, so none of them is high in a cycle in which
the core logic is in reset. Because the synchronizer asserts asynchronously,
the gate acts from the moment ``rst_core_n`` falls. ``upd_ready`` and
``rel_valid`` also stay low for the 256 cycles of initialization (design
review R7).

While the synchronized fabric reset is asserted, the AHB slave holds
``ahb_hreadyout`` high and ``ahb_hresp`` low, as AHB-Lite asks of a slave in
reset. The master and interconnect are reset from the same pin, so a data
phase cut by the reset is ended by it and gets no response. An address phase
that completes after the pin has risen but before the synchronizer releases is
answered with a two-cycle ERROR and has no effect, so an access is never lost
behind an OKAY (design review S3), and every address phase after the release
is taken normally (design review E group). Release 1.0 answered a two-cycle
ERROR after every fabric reset instead. After a
fabric reset, core register accesses wait 15 fabric cycles before they start,
because a request cut by the reset can still reach the core and the held
address must not change under it. That holds for any core clock faster than a
third of the fabric clock.

Only register traffic crosses between the domains. A fabric access to a core
register raises a request level that a ``sync_bit`` brings into the core
domain, and the core answers with an acknowledge level (four-phase). Address,
write data and direction are held from request to acknowledge in registers
without reset, and so is the read data of the core. Neither reset can then
change them while the other side samples them. Only the request and
acknowledge levels are reset (design review R8). A third ``sync_bit`` carries
the core busy status (reset or initialization) into the fabric domain. A
request that is high across a core reset is never carried out, because the
fabric side answers it with ERROR, and the core takes the next request only
after it has seen the request low. The responses are given in the interface
specification.

The counters are built as two 16-bit halves with a registered carry between
them, to keep each add within a cycle. A read adds a pending carry back in,
so the value read is exact.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as tall as it is wide, with the long
sides west and east. Utilization is the standard-cell area of the
scan-inserted netlist, without padding, taps, fill and tree or repair
buffers, plus the macro area, over the core area. It is 52%. The core starts
one row above the south edge (section 1 GHz speed grade, Edges) and otherwise
fills the die. Die width and height are multiples of 0.256 um (four M6 or M7
tracks), so the reserved-track pattern continues across neighbouring slices.

========================  =====  ================  ==============
Macro                     Count  Size (um)         Area (um2)
========================  =====  ================  ==============
``fakeram7_256x256``      8      33.25 x 84.0      22,344.0
``fakeram7_256x32``       10     8.36 x 42.0       3,511.2
``fakeram7_64x256``       2      33.25 x 46.8      3,112.2
Total                     20                       28,967.4
========================  =====  ================  ==============

The outline is fixed at RTL freeze from the frozen netlist. The cell area is
the scan-inserted netlist as ``check-utilization`` measures it on the placed
design of the clean run (clean-92db7fd), without taps and the buffers that
placement adds.

=================================================  ==============
Item                                               Area (um2)
=================================================  ==============
Standard cells after scan insertion                14,387.1
Macros                                             28,967.4
Cells and macros                                   43,354.5
Core at 52%, 43,354.5 / 0.52                       83,374.0
=================================================  ==============

The width is sqrt(83,374.0 / 1.5) = 235.76 um, rounded up to a multiple of
0.512 um so that both the width and the height (1.5 times the width) are
multiples of 0.256 um. The die is **236.032 by 354.048 um** (83,566.7 um2),
and the frozen netlist fills 51.88% of it. ``check-utilization`` divides by
the area of the placement rows, which is slightly smaller than the die.

An earlier outline, 235.008 by 352.512 um, was derived from the first
synthesis before the last RTL fixes. The frozen netlist measured 52.36% in
it, so it was replaced.

Regions
-------

=============  ==============  ==============================================================
Region         y (um)          Contents
=============  ==============  ==============================================================
South row      0 to 84         banks 0 to 3
Spine          84 to 232       ingress and release at the west end, bank queues, wheel and
                               sweeper at the centre, export at the east end
North row      232 to 316      banks 4 to 7
North band     316 to 354      AHB slave, fabric half of the handshake, ``time_now`` pin
                               registers, clock entry
=============  ==============  ==============================================================

Each row holds four record macros whose pins, all on one vertical M4 edge,
face a vertical channel. From west to east a row holds the record of the
first bank (pins east), channel A, the second record (pins west), the third
record (pins east), channel B and the fourth record (pins west). The outer
macros are flush with the west and east edges, so each channel is (236.032 -
4 x 33.25) / 2 = 51.516 um wide. In N orientation the read data pins lie in the
lower 37 um of the edge, the write data above them, and the address, enables
and clock at the top. The north row uses N and MY and the south row MX and
R180, so read data always faces the spine (design review R10). Nothing is
rotated by 90 degrees, because the pins are on horizontal M4.

Each channel holds the two bank engines that face it. On its centre line one
8.36 um column holds the two state macros of the channel stacked, 84.2 um in
all, each facing the engine it serves. That leaves about 42.6 um of M1 to M4
open across the channel for the queue, sweeper and close buses (about 1,300
wires) and for the read-to-write loops that climb 40 um along each record pin
edge. The stacked state macros, and the two export macros, stand 0.192 um (four
M4 tracks) apart. Where two macros abutted, the router left a marker at every
pin that ends at the seam (run record Channel mouths), because the access wire
on the pin's track must keep 0.048 um from the other macro at its corner (the
kit's M4 corner spacing) besides its own half width of 0.012 um. Two tracks
cover that, and the other two leave room for the access via.

The data flow needs no 256-bit bus over a macro. Updates travel east along the
spine and turn into the channels. Close records leave the channel mouths and
travel east to the export queue. The two export macros stand at the east end
of the spine with their pins facing west, and only the 256-bit output crosses
them, on M6, to the pin registers in a strip along the east edge. The two
wheel macros face the sweeper at the spine centre.

The bank engines are the densest logic. One engine holds roughly 1,500 flops
(merge and write registers, a two-entry write buffer of 288-bit words, the
insertion and close registers) in a channel half of about 21 by 84 um. Leave
room at the macro inputs for hold buffers, because the macros need about 50
ps of hold at all corners (about five buffers an input).

Pins
----

West pins (``upd_*``, ``rel_*``) are spread along the west edge of the spine
on M4, and east pins (``exp_*``) along its east edge on M4. North pins use M5.
No pin is on M6 or M7, and none is on the south edge. The core reset
synchronizer is placed at the west end of the spine, because its output gates
``upd_ready`` and ``rel_valid`` within the west budget.

Port budgets
============

Port budgets count from the mean clock arrival at the registers of their
clock.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 18 22

   * - Ports
     - Clock
     - Outside
     - Uncertainty
     - Left inside
   * - ``upd_*``, ``rel_*`` (west)
     - ``clk_core``
     - 722 ps
     - 30 ps
     - 359 ps
   * - ``exp_*`` (east)
     - ``clk_core``
     - 445 ps
     - 30 ps
     - 636 ps
   * - ``time_now`` (north)
     - ``clk_core``
     - 555 ps
     - 30 ps
     - 526 ps
   * - ``ahb_*`` (north)
     - ``clk_fabric``
     - 1,100 ps
     - 75 ps
     - 1,325 ps
   * - all ports in ``shift``
     - both
     - 3,000 ps
     - 30 or 75 ps
     - 6,970 or 6,925 ps

The west budget leaves about 360 ps inside the block. Port registers must
lie within 30 ps of the mean arrival of their clock, which leaves about 330
ps. An ``SDFHx1`` takes about 90 ps from clock to output and 25 ps of setup
at the slow corner, so an output has about 240 ps for the reset gate, the
output buffer and the wire, and an input about 300 ps from the pin to the D
input. West outputs therefore come straight from flops beside their pins, and
west inputs go straight into flops.

There is one exception on each stream edge. ``rel_ready`` and ``exp_tready``
drive the load enables of their port output registers directly (13 and about
260 loads), because ``rel_valid`` and ``exp_tvalid`` must drop in the cycle
after a transfer and a registered ready would repeat the last handle or beat
(design review R1). These registers load through a multiplexer on their
enable, not through a clock gate. An ICG enable is checked against the earlier
clock at the gate, so a gated branch would take its delay off the port budget
(design review S8). The ``exp_tready`` tree has 636 ps, and ``rel_ready`` with
13 loads stays well inside 330 ps.

Constraints
===========

Each mode has its own constraints, ``constraints/func.sdc`` and
``constraints/shift.sdc``. Besides the clocks, port budgets and derates, they
hold the timing exceptions below, each with its written reason in the file.
Every build, the 900 MHz part included, reads copies of them written into its
build folder with the core period set ahead of the file, so each line lies two
lines further down there. Note that one exception can cover an endpoint that
another exception also covers, so the counts add up to more than the
excepted endpoints.

Timing exceptions
-----------------

The line numbers are those of the current constraint files. The counts of
the rows for func lines 70 and 74 are left for the release run of release
1.2, which counts every row on its own routed layout. The other rows give the
endpoints that each exception changes on release 1.1's routed layout, counted
by ``make check-exceptions`` (run exceptions-eco1), whose constraints held the
same statements on those lines with a core period and bound of 1,111 ps.
Until the release run has filled the two rows, ``make check-exceptions``
fails on them. The count takes the
paths that the exception names with every other exception removed, under the
case analysis of its mode, at the path delay it changes: maximum for
``set_max_delay`` and minimum for ``set_false_path -hold``. A
``set_max_delay`` is searched a second time with its own bound applied,
because the bound also ends paths at pins that have no timing check, and the
endpoints of both searches are counted. The sign-off column is the
per-exception figure of the sign-off exceptions check on the same layout,
whose sum was release 1.1's 7,626 excepted endpoints of 110,921 timed.

=====  ====  ===============  =========  ========  ==========================================
Mode   Line  Exception        Endpoints  Sign-off  Endpoints covered
=====  ====  ===============  =========  ========  ==========================================
func   70    set_max_delay                         reset pins, up to 1,111 ps
func   71    set_false_path   2,056      2,059     reset pins, hold
func   74    set_false_path                        ``rst_fabric_n`` to ``ahb_hreadyout``
func   78    set_max_delay    34         34        ``clk_core`` to ``clk_fabric``, 1,111 ps
func   79    set_max_delay    842        842       ``clk_fabric`` to ``clk_core``, 1,111 ps
func   80    set_false_path   34         34        ``clk_core`` to ``clk_fabric``, hold
func   81    set_false_path   842        842       ``clk_fabric`` to ``clk_core``, hold
shift  74    set_max_delay    2          34        ``clk_core`` to ``clk_fabric``, 1,111 ps
shift  75    set_max_delay    1          842       ``clk_fabric`` to ``clk_core``, 1,111 ps
shift  76    set_false_path   2          34        ``clk_core`` to ``clk_fabric``, hold
shift  77    set_false_path   1          842       ``clk_fabric`` to ``clk_core``, hold
=====  ====  ===============  =========  ========  ==========================================

The other five of the 16 statements that sign-off counts as exceptions are
the ``set_case_analysis`` lines on ``scan_en``, ``test_mode`` and ``scan_in``
(three in ``func``, two in ``shift``). They cover no endpoint.

The crossing exceptions cover what their reason leads you to expect. From
``clk_core`` to ``clk_fabric`` there are the 32 bits of ``ahb_hrdata``, which
take the core read data held until the acknowledge, and the first stages of
the acknowledge and busy synchronizers (34). From ``clk_fabric`` to
``clk_core`` there are the registers that a write loads from the held address
and data, that is the profile table (8 profiles of three 32-bit timeouts, 768
bits), ``REVISIT_LIMIT`` (8), ``TICK_SHIFT`` (5), ``CONTROL`` bit 0 and the
core reset status bit, together with the 26 clock gate enables of these
registers, the 32 bits of core read data selected by the held address, and the
first stage of the request synchronizer (842). In ``shift`` every scan flop
takes its scan input, so of these only the three synchronizer first stages,
which are not stitched, still have a timed data input (2 and 1).

The reset exceptions cover what their reason in ``constraints/func.sdc``
states. Each reset pin drives the asynchronous set pins of the two flops of
its own synchronizer (4 endpoints, timed by recovery and removal checks), and
the second flop gates ``upd_ready``, ``rel_valid`` and ``exp_tvalid`` (core)
and ``ahb_hreadyout`` (fabric). The pin therefore reaches those four outputs
through the set arc, in function mode. The zero input delay of each reset pin
counts from the clock source, not from the mean register arrival, so each
bound counts from the pin.

Line 70 bounds both reset pins at one core period, the paths to the core's
outputs included. The timer counts a path delay to an output with the output
delay taken off, so the path from ``rst_core_n`` to ``upd_ready`` or
``rel_valid`` must fit in 1,111 - 722 = 389 ps, and to ``exp_tvalid`` in
1,111 - 445 = 666 ps. For ``ahb_hreadyout`` one core period less the register
port's 1,100 ps output delay would leave 11 ps, and sign-off allows no bound
above one core period, so line 74 declares the path from ``rst_fabric_n`` to
``ahb_hreadyout`` false. The output must be high only from the second
``clk_fabric`` edge after the pin falls (interface specification, section
Resets), and the path took 169 ps at global routing of the compact derivative
(run sweep-compact-3, timed as a
``clk_fabric`` path).

Synthesis merges the test-mode bypass of each synchronizer into an
``OA222x2`` gate, which passes the reset pin when ``test_mode`` is high and
the synchronized reset when it is low. The case value of ``test_mode`` holds
the gate's A1 input high, which blocks the pin at its A2 input, but the pin
also enters at C1, which the case value does not block. Lines 70 and 71 thus
also cover the data inputs and clock gate enables that take the synchronized
reset (2,009 and 39 on release 1.1's layout). These paths carry no event while
``test_mode`` is low, and the bound of 1,111 ps holds on all of them.

On release 1.1's layout the count of line 71 also took in the blocked A2
inputs of the bypass gates: ``_101076_/A2`` of the core reset, and
``_081882_/A2`` and ``eco1_cell_15/A2`` of the fabric reset (the ECO's copy
of the gate). The timer ends the reset pin's path at a blocked input, and only
the bound of line 70 times that end (a path delay end without a check).
These pins have no hold check, so line 71 does not change them. Sign-off
lists, for every exception, the endpoints of its paths at both delays with
every delay bound applied, so it counted the three pins under line 71 as
well. This is the whole difference on line 71.

The other difference lies in ``shift``, where sign-off also counts the data
inputs of scan flops that the case value of ``scan_en`` leaves untimed (1,746
in all on release 1.1's layout). Every crossing endpoint is under two
exceptions (the bound and the hold cut), and a profile register bit under
four, because it also takes the synchronized reset.

Clock tree
==========

The core clock enters at the middle of the north edge. Its trunk runs on M7
to the spine and branches on M6 and M7 to each channel and to the spine and
north band regions. Macro clock pins hang on the leaf level of the register
tree, not on a separate macro tree, to keep their arrival with the flops that
feed them (run record SRAM clock pins on the register tree). The fabric clock
has a separate small tree in the north band.

The targets are a skew of at most 80 ps and an insertion delay of at most 350
ps. ``check-clock`` takes the insertion delay as the latest late arrival at a
register or macro clock pin, with the derates of the constraints (0.95 early,
1.05 late). It takes the skew over every pair of register or macro clock pins
that a data path joins, as the late arrival at one pin against the early
arrival at the other, less the pessimism of their shared tree: the launching
pin is late for setup and the capturing pin for hold. The longest route from the
root, to the south end of a south channel, is about 380 um, and the insertion
was estimated at about 315 ps before the derate.

Trunk and leaf nets
-------------------

The last buffer level is the buffers and inverters of the tree that have no
further buffer or inverter between them and the registers and macro clock
pins. A clock net is a trunk net when such a buffer or inverter lies below it,
whether or not a clock gate stands between. The nets from the last buffer
level, and from clock gates that drive registers directly, are leaf nets.
Trunk nets are routed on M6 and M7 only, and below M6 they may have nothing
but the via stacks to their pins. Leaf nets may use every routing layer. The
rule check (``make check-rules``) uses this definition and traces the trees
from ``clk_core`` and ``clk_fabric`` through buffers, inverters and clock
gates.

The tree builder treats each clock gate as a sink of the tree above it and
builds a subtree of its own below it. Every gate of the design therefore has
buffers below it, and the nets into the gates are trunk nets, whether they
feed gates alone or gates and buffers. In the present tree no net carries
both registers and a gate.

The router gives its clock layer range (``set_routing_layers -clock M6-M7``)
only to clock nets that touch no clock pin of a register, clock gate or macro.
It counts a clock gate's ``CLK`` pin as such a pin, although the Liberty view
does not mark it as a register clock. Left to that range, the nets into the
gates are routed on the signal layers. Before global routing the flow
therefore traces the trees by the definition above and holds every trunk net
to the clock layers with the router's own per-net layer range, which the tool
settings apply (Team tools, section Files). Buffers that timing repair adds on
a trunk net take the range over. Leaf nets keep the signal layers.

Power grid and IR drop
======================

The supplies are VDD and VSS. The grid is sized from the current that each
region draws at the workload and from a share of the drop limit for each
part of the path from the bumps to the cells. The limit is 2.5% of the supply
per rail, 15.75 mV at the slow corner (0.63 V). The SRAM powers that the
analysis uses are estimates, so every figure in this section is an estimate
too.

Feed
----

Sign-off feeds each rail at the chip bumps over the slice. Each rail has a
50 um bump array, and the two arrays are interleaved by 25 um. The pad
columns stand 25 um apart with the middle one on the die centre line, and
the pad rows likewise, with VSS on the middle column and row. In the
236.032 by 354.048 um die that gives 24 VDD bumps (4 columns by 6 rows) and
35 VSS bumps (5 by 7). The nearest VSS bump to the origin is centred at
(18.016, 27.024) um and the nearest VDD bump at (43.016, 52.024) um.

Each bump has a 16 um pad. Under it run four M9 straps of its rail, 2 um
wide at a 4 um pitch, because the kit allows M9 no wider than 2 um. A bump
is modelled as three points on each of those straps, 6 um apart along it
and all under the pad, twelve points in all. That is neither every strap
end, which flatters the figure, nor one point per bump, which no pad is.
VDD has no pad column within 43 um of the west and east edges, so each VDD
column also has two 2 um straps on each side of its pad straps, and two
more run along each edge, all in the gaps that the VSS columns leave.
``scripts/power_sources.py`` writes the points into the sign-off
configuration from the die size.

Current by region
-----------------

The currents below are the sign-off power of the clean run (clean-92db7fd)
at the slow corner, divided by 0.63 V. Each SRAM draws the estimated power
of the specification plus about 2.6 mW that the power analysis takes from
its Liberty view.

=========================  ==============  ===========  ==================
Region                     Area (um)       Current      Density (uA/um2)
=========================  ==============  ===========  ==================
Record macro pair          66.5 x 84       27.2 mA      4.9
State macro column         8.36 x 84.2     12.9 mA      18.2
Wheel macro                8.36 x 42       6.4 mA       18.3
Export macro               33.25 x 46.8    8.8 mA       5.7
Logic, whole block         about 54,000    18.3 mA      0.34 (about 1.5
                           um2                          in the channels)
Whole block, each rail                     209 mA       2.5
=========================  ==============  ===========  ==================

The state and wheel macros draw almost four times the density of the record
macros over a column only 8.36 um wide, so they set the lower layers of the
grid. The record macros, with the most current, set the M8 and M9 mesh.

Budget
------

The worst place for every layer from M9 down is the south band at the west
and east edges. The lowest VDD bump row is at y = 52 um, so the feed points
stop at y = 46 um, and below them each edge strip (x from 0 to 68 um, and
from 168 um to the east edge) holds a record macro, a state column and
logic, all fed down the M9 of one VDD column. The state column is the worst
case for the layers below M8, because it draws the highest density.

==============================  =============  ======================================================
Part of the path                Share (mV)     What it sets
==============================  =============  ======================================================
M9 straps, bump to mesh         9.0            eight 2 um VDD straps per pad column, four under the pad
M8 mesh                         2.5            1.5 um straps at 5 um per rail pair
M7 and M6 straps and vias       1.5            one-track straps every 16 tracks over each macro
M5 straps and V5                0.5            0.12 um straps at 1.08 um per rail pair over each macro
V4 and the macro M4 pins        0.5            a V4 cut wherever an M5 strap crosses an M4 pin
Margin                          1.75
Total                           15.75
==============================  =============  ======================================================

In the logic the M1 and M2 rails take the place of the two macro terms, with
less current, so the same shares hold there.

The resistances are the kit's as sign-off uses them: 0.401 ohm per square on
M7, M8 and M9, 0.38 on M6, 0.463 on M5, 0.487 on M4, 0.832 on M2 and 1.268 on
M1, and per cut 11.8 ohm for V4 and V5, 8.2 for V6 and V7 and 6.3 for V8.

The figures behind each share, per rail:

* M9. The south-west strip draws 0.324 mA for each um of its height (the
  record macro 0.162, the state column 0.153 and logic 0.009). The eight
  VDD straps of its column give 16 um of M9, 0.025 ohm for each um along
  it, and carry that current 46 um down from the lowest feed point. With
  the load spread along it the drop is 0.025 x 0.324 mA/um x 46^2 / 2 =
  8.6 mV. The VSS rows start at y = 27 um and VSS has a column at each
  edge, so VSS drops about 3 mV on M9 there.
* M8. Straps of 1.5 um (0.27 ohm/um) every 5 um carry the current across
  from the M9 straps. The record macro at the west edge lies up to 25 um
  from the nearest fed strap, and each M8 strap over it carries 0.81 mA
  tapering to zero, 0.27 x 0.81 mA x 25 / 2 = 2.7 mV at its far edge, less
  where the edge straps help. The kit needs 1.0 um between M8 straps of
  this width, so they are 1.5 um and not wider.
* M7 and M6. Over every macro a one-track strap of each rail runs on the
  middle track of every fourth group of four tracks, that is every 1.024 um
  on M6 and on M7. The rails take the groups of the core straps, so the
  spacing stays even. An M7 strap meets each M8 strap of its rail with
  twelve V7 cuts (0.005 ohm for a state column) and carries about 0.1 mA
  over each 5 um between M8 straps (12.5 ohm/um), about 0.8 mV. Each M6 to
  M7 crossing takes 19 uA through one V6 cut, 0.16 mV.
* M5. Over every macro the M5 straps of each rail stand 1.08 um apart, and
  every crossing of an M5 and an M6 strap has two V5 cuts, 20 uA and 0.12 mV.
  A cut is placed only where the metal of the via lies inside both wires.
* V4. A state macro has 55 M4 pins of each rail at a 0.768 um pitch, so
  about 430 V4 cuts feed it, 0.18 mV.
* Logic. Rails of 0.018 um on M1 and M2 together have 28 ohm/um. At 1.5
  uA/um2 a rail carries 0.8 uA/um and is fed every 5.4 um, 0.1 mV, and its
  V2 to V4 stack about 0.2 mV. An M5 to M6 crossing of the core grid
  (5.4 by 5.12 um) takes 41 uA through two V5 cuts, 0.25 mV, and the
  one-track M6 and M7 straps carry it about 2.6 um to the next crossing,
  about 1 mV in all.

The sum at the state column of the south-west corner is about 12.6 mV
(2.0%), and in the logic of the same strip about 11 mV, against 15.75 mV.
These are one-dimensional estimates that leave out the current that M8
spreads to the next columns, so sign-off should find less. M6 and M7 keep
only one-track straps and the vias between them off the reserved tracks.
Over the macros the straps take two tracks of every sixteen, so together
with the four reserved tracks ten of every sixteen stay free for signals
that cross a macro. M8 and M9 carry power only.

The clean run (clean-92db7fd) had a single M5 strap or two across each
state column and one-track M6 and M7 straps only every 5.12 um, so the state
macros were fed through a few V5 cuts of 11.8 ohm each. It measured 5.27%
(VDD) and 4.87% (VSS), both at a state macro.

Manufacturability rules
=======================

The product rules are applied by a project script to a run-time copy of the
kit flow settings at build time, and they only tighten them. Compliance is
measured on the routed database with zero exceptions.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - Applied as
     - Measured as
   * - Clock trunks on M6 and M7
     - layer range on the trunk nets
     - no trunk wire below M6 except via stacks to pins
   * - One site of padding on each side of every cell with five or more signal
       pins
     - placement padding on those masters, scan flops and clock gates included
     - every listed cell has a free site on each side
   * - Every fourth M6 and M7 track reserved
     - routing obstructions on tracks 0, 4, 8 and so on from the die origin
     - zero block shapes on those tracks

The last buffer level is the set of buffers and inverters of the clock tree
that have no further buffer or inverter between them and the register and
macro clock pins. A clock net is a trunk net when a buffer or inverter of the
last buffer level lies below it, whether or not a clock gate stands between.
The nets driven by the last buffer level, and by clock gates that drive
registers directly, are leaf nets and are not held to M6 and M7. The
specification and the rule check use this one definition, and the flow
holds every trunk net to M6 and M7 (section Clock tree, design review S10).

Padding adds two sites (8%) to each scan flop, which pushes the real density
of the flop-heavy channels well above the starting figure.

Test
====

Full scan replaces all flops except the reset synchronizers with an ``SDFH``
cell after the floorplan, and chains are stitched by location after global
placement. A chain holds at most 1,000 flops, keeps to one clock domain and
does not end on the first stage of a synchronizer. The fabric domain takes
the first chains, and the core domain shares the rest evenly. The block has 28
chains. In the placement of the frozen RTL, which clean-92db7fd also used,
they hold 26,099 scanned flops: chain 0 holds the 92 fabric flops and the 27
core chains at most 964 each. Clock gates are ``ICG`` cells whose test enable
is ``scan_en``. The scan ports are declared in the RTL, and each scan output
is gated with ``test_mode`` after stitching, so it is low outside test mode.

Releases and sources
====================

The RTL in ``rtl/`` is the frozen RTL and is not edited. Every change after
the freeze is a patch in ``eco/``: ``ahb_reset_rtl.patch`` changes the
register port after a fabric reset (design review E1), and
``sweep_export_rtl.patch`` changes the sweeper's ages and the export queue's
reads (sections Sweeper and Release, close and export), and
``export_rate_rtl.patch`` gives the head read priority over a gather write in
the cycle that beat 1 leaves (section Release, close and export). The matching
bench patches add the bench runs and cases. The Makefile lists the patches in
the order in which they apply. ``make eco1-source`` applies every patch to a
copy of the sources under ``build/eco1``, and synthesis reads the copy with
every RTL patch applied.

=======  ============================  ==========================================
Release  Part                          Build
=======  ============================  ==========================================
1.3      900 MHz part                  ``make``, settings in ``flow/base.mk``
2.2      1 GHz grade                   ``make GRADE=1g``, ``flow/grade_1g.mk``
3.3      compact derivative            ``make GRADE=compact``,
                                       ``flow/grade_compact.mk``
=======  ============================  ==========================================

Each of the three is a new implementation of the patched sources from
synthesis, through the same synthesis, floorplan, grid, scan, clock tree,
routing and timing ECO scripts, in its own build folder. The 900 MHz part's
core starts one row above the south edge, as the grade's does (section 1 GHz
speed grade, Edges). ``make check-release-def``, ``check-release-def-1g`` and
``check-release-def-compact`` compare the final DEFs of releases 1.3, 2.2 and
3.3 with their checksum files in ``eco/``. The sign-off figures of these
releases stand in the targets table of the README. Releases 1.2, 2.1 and 3.2,
which lack the export rate patch, are built at commit 8141817, and releases
1.0, 1.1, 2.0 and 3.0 at commit daaaa87, each with the scripts and checksums
of its commit. The number 3.1 is kept for a metal-only fix of the compact derivative
on its spare cells.

Release 1.1 ECO
---------------

Release 1.1 changed the register port after a fabric reset as a functional
ECO on release 1.0's routed database. Its scripts (``mk/eco1.mk``,
``flow/eco_function.tcl``, ``scripts/eco_cone.py`` and
``signoff/fex_eco1.toml``) stay in the tree, but the Makefile does not include
them, and release 1.1 is built at commit daaaa87.

The patch changes the next state of the AHB slave's 3-bit state register and
the logic of ``ahb_hreadyout`` and ``ahb_hresp``. No flop is added or removed,
so the scan chains stay as they are. The ECO stage works in these steps:

1. The patched RTL is synthesized with the release's script and settings.
2. The fan-in cones of the five changed endpoints (the three state flops and
   the two outputs) are taken from the new netlist, back to flops and input
   ports, whose names match the database's.
3. The cones are added to release 1.0's database after its timing ECO, the
   endpoints are moved onto them (an output keeps its output buffer), and
   every gate that then drives nothing is removed.
4. The new cells are placed at the mean of their connections, and legalized
   with every other cell locked.
5. The nets of new cells and the nets that lost a pin are routed again, and
   the rows are filled.
6. The timing ECO of release 1.0 runs on the result and repairs whatever
   misses.

The targets of the ECO are set from the size of the patch. In the resynthesized
netlist the five cones hold 51 cells, and in release 1.0's synthesized
netlist the same cones hold 45, most of them shared with the address decode
and the clock gate enables that the patch leaves alone.

===============================  =====  ==========================================
Figure of the frozen check       Goal   Reason
===============================  =====  ==========================================
Cells added                      61     51 cone cells and up to 10 repair buffers
Cells removed                    60     45 cone cells and the buffers on their nets
Cells resized                    10     repair only
Cells moved                      0      every start cell is locked
Nets rerouted                    150    51 new nets, 30 leaf nets, the nets that
                                        lost a pin
===============================  =====  ==========================================

The frozen check keeps ports, pins, pin order, outline, placement and the clock
tree of release 1.0, and the M8 and M9 grid with its vias.

1 GHz speed grade
=================

Release 2.2 is the 1 GHz speed grade of the 900 MHz part. It has the part's
function, outline, pin sides and macro arrangement, and is closed with
``clk_core`` at 1.000 ns (1 GHz), so it drops into the same slice slot as the
900 MHz part. It is a new implementation of the patched sources (section
Releases and sources), from synthesis at 1.000 ns through the same scripts.
Everything that differs between the grades stands in one settings file,
``flow/grade_1g.mk``, and ``make GRADE=1g`` builds the grade in
``build/grade_1g``. Its sign-off configuration is ``signoff/fex_1g.toml``.
Release 2.0 was the grade built from release 1.1's sources, and the figures
of this section that name a run of release 2.0 are its figures.

What changes
------------

=========================================  ==========================  ==========================
Item                                       900 MHz part                1 GHz grade
=========================================  ==========================  ==========================
``clk_core`` in ``func``                   1.111 ns                    1.000 ns
Crossing and asynchronous-input bound      1.111 ns                    1.000 ns, in both modes
Inside budget, west / east / ``time_now``  359 / 636 / 526 ps          248 / 525 / 415 ps
SRAM power for IR (256x256, 256x32,        6, 1.5, 3 mW                6.667, 1.667, 3.333 mW
64x256)
Counter revisit span at the mark           2^23 cycles, 9.32 ms        2^23 cycles, 8.39 ms
=========================================  ==========================  ==========================

Everything else stays as in the 900 MHz part: ``clk_fabric`` at 2.5 ns, both
clocks at 10 ns in ``shift``, the uncertainties (30 and 8 ps on the core
clock, 75 and 8 ps on the fabric clock), the outside port budgets (722, 445
and 555 ps, 1.1 ns for the AHB port), the outline of 236.032 by 354.048 um,
the pin sides and layers, the macro places, the core one row above the south
edge, the grid, the manufacturability rules, ``BANK_QUEUE_DEPTH`` of 2, the
patched bench, and the limits on skew (80 ps), insertion (350 ps), SLVT share
(35%), IR drop (2.5%), latency (7 cycles) and throughput. The outside budgets
are the neighbours' clock-to-output and wire flight, which do not scale with
the clock, so the budgets inside the block lose the whole 111 ps.

The constraints take the core period and the crossing bound from one
variable, ``::fex_core_period``, which is 1111 ps unless set before them. The
grade's build writes copies of ``constraints/func.sdc`` and
``constraints/shift.sdc`` with the variable set to the settings file's period
ahead of the project's own lines, and synthesis, the flow and sign-off all
read these copies.

Budgets at 1.000 ns
-------------------

The port budgets inside the block are the period less the outside budget and
the setup uncertainty.

==============================  ===========  =========  ===========
Path                            Outside      Period     Inside
==============================  ===========  =========  ===========
West (``upd_*``, ``rel_*``)     722 ps       1,000 ps   248 ps
East (``exp_*``)                445 ps       1,000 ps   525 ps
``time_now``                    555 ps       1,000 ps   415 ps
==============================  ===========  =========  ===========

The SRAM access is 218 ps typical and 240 ps with the 10% derate, and its
setup 50 ps and 55 ps derated. A macro read therefore leaves about 700 ps
(1,000 less 240, 30 of uncertainty and about 25 of flop setup) of logic and
wire before the next register. A path into a macro has about 825 ps after its
register's clock-to-output (1,000 less 55, 30 and about 90). Crossings are
bounded to one core period, 1,000 ps, in ``func`` and ``shift``, and the reset
inputs in ``func``, except the path from ``rst_fabric_n`` to
``ahb_hreadyout`` (section Timing exceptions of the grade).

The port registers may lie up to 30 ps from the mean clock arrival, so the
west budget leaves 218 ps for a port register. An ``SDFHx1`` takes about 90
ps from clock to output at the slow corner, which leaves about 128 ps for the
reset gate of ``upd_ready`` and ``rel_valid``, the output buffer and the
wire, and an input has about 193 ps from the pin to the D input after 25 ps of
setup. The west port registers therefore stay beside their pins, and the
synchronized core reset, whose second stage also drives the output gates of
``upd_ready`` and ``rel_valid``, must reach those gates within the same
budget.

The hold buffers on a macro input (about five, some 110 ps at the slow
corner) come out of the 825 ps of a path into a macro, which leaves about 715
ps of logic and wire.

Closure plan
------------

Release 1.1's routed database, timed at 1.000 ns (run record Release 1.1
timed at 1 GHz, run measure-1g), failed setup on 108 endpoints at the slow
corner in ``func``, by up to 42.7 ps. Nothing fails at the fast corner, in
``shift`` or on hold. Every failing path is cell delay over a deep cone, sized
for 1.111 ns, and loses 31 to 56 ps to clock skew.

Synthesis at 1.000 ns alone does not close these classes. In the grade's
synthesis the sweeper deadline add is still a ripple-carry chain, at an
estimated +27.7 ps before derates and skew. The classes are closed by the
timing repair that runs after the clock tree and again at global routing,
with SLVT cells allowed, and the last endpoints by the timing ECO on the
routed database. The table gives the step that is expected to close each
class and what it acts on.

=================  ============  =================================================
Class              Failing       Closed by
                   (worst, ps)
=================  ============  =================================================
Sweeper decision   38 (-42.7)    Synthesis at 1.000 ns, then sizing and SLVT on
                                 the deadline add and the idle and active compare
Wheel              35 (-29.4)    The same, on the due deadline add and compares
Bank queue         22 (-20.5)    Sizing and SLVT on the 40-bit tail merge add,
                                 which must stay in one cycle
Merge and          2 (-12.4)     Sizing and SLVT on the forward select, and a
forwarding                       stronger driver on the enable of the write buffer
                                 clock gate, whose check loses 133 ps to its
                                 place high in the tree
Other              11 (-23.9)    Sizing and SLVT on the counter adders of the core
                                 registers and the ingress credit fan-out
West ports         0 (+0.1)      Port registers beside their pins, and repair of
                                 the reset branch into the output gates
Macro write, read  0 (+24.8,     Watched at every stage, with the hold buffers of
                   +38.9)        the macro inputs counted
East, time_now,    0             Watched at every stage
crossings, resets
Hold               0             The release's hold margin of 10 ps in repair
=================  ============  =================================================

The RTL changes only for a path that a timing report shows placement and
sizing cannot close, as a patch in ``eco/``.

The plan held for release 2.0 without an RTL change. Its final database had
no failing endpoint in any class, and its worst path was a west input at
+29.2 ps (run record 1 GHz grade, placement and global routing, section
Closure by class). Its clock tree, built with the release's settings and its
skew bound of 50 ps, had 325.4 ps of insertion and 36.2 ps of skew at the
slow corner (check-clock, run clean-8c6c7ba). That insertion is the latest
arrival midway between early and late, not the latest late arrival that
``check-clock`` reports (section Clock tree). Release 2.2's figures stand in the targets table
of the README.

Timing exceptions of the grade
------------------------------

The grade's constraint copies hold the exceptions of section Timing
exceptions two lines further down, with the reset and crossing bounds at
1,000 ps.
The table gives the line numbers of the copies. The counts of the rows for
func lines 72 and 76 are left for the release run of release 2.2. The other
rows give the endpoints on release 2.0's routed layout (run 1g-m4-0), counted
in the same way on its copies by ``make check-exceptions`` (run
exceptions-1g), which held the same statements on those lines. The placed
design gave the same counts (run exceptions-1g-placed). The sign-off column
is the per-exception figure of the early sign-off run on the placed design,
whose sum was 7,624 excepted endpoints of 110,920 timed.

=====  ====  ===============  =========  ========  ==========================================
Mode   Line  Exception        Endpoints  Sign-off  Endpoints covered
=====  ====  ===============  =========  ========  ==========================================
func   72    set_max_delay                         reset pins, up to 1,000 ps
func   73    set_false_path   2,056      2,058     reset pins, hold
func   76    set_false_path                        ``rst_fabric_n`` to ``ahb_hreadyout``
func   80    set_max_delay    34         34        ``clk_core`` to ``clk_fabric``, 1,000 ps
func   81    set_max_delay    842        842       ``clk_fabric`` to ``clk_core``, 1,000 ps
func   82    set_false_path   34         34        ``clk_core`` to ``clk_fabric``, hold
func   83    set_false_path   842        842       ``clk_fabric`` to ``clk_core``, hold
shift  76    set_max_delay    2          34        ``clk_core`` to ``clk_fabric``, 1,000 ps
shift  77    set_max_delay    1          842       ``clk_fabric`` to ``clk_core``, 1,000 ps
shift  78    set_false_path   2          34        ``clk_core`` to ``clk_fabric``, hold
shift  79    set_false_path   1          842       ``clk_fabric`` to ``clk_core``, hold
=====  ====  ===============  =========  ========  ==========================================

The exceptions cover the same kinds of endpoint as in the 900 MHz part, and
the two counts differ for the same reasons. Release 2.0's synthesis had one
bypass gate for each reset and no ECO copy, so two blocked A2 inputs
(``_098838_/A2`` and ``_086072_/A2``) were timed by the bound of line 72
alone, and sign-off also counted them under line 73. In ``shift`` sign-off
again counts the scan data inputs that the case value of ``scan_en`` leaves
untimed. At 1 GHz the path from ``rst_core_n`` to ``upd_ready`` or
``rel_valid`` must fit in 1,000 - 722 = 278 ps, and to ``exp_tvalid`` in
555 ps.

You recount the table on the routed layout with the command below, which
fails on every figure that differs from it and on a row without a count::

   make check-exceptions EXCEPTIONS_LAYOUT=build/grade_1g/backend/results/asap7/fex/eco/6_final.def \
       EXCEPTIONS_SDC_DIR=build/grade_1g/constraints EXCEPTIONS_SECTION='Timing exceptions of the grade' \
       PLATFORM_DIR=build/grade_1g/fex/platform/asap7 CHECKS_DIR=build/checks/exceptions_1g

Counter revisit rule
--------------------

The third rule of section Time limits holds in cycles, not in time. From its
count-limit mark a flow must be visited within 2^23 core cycles, because at
one update per cycle its packet count wraps 2^23 updates later. At 1 GHz that
is 8.39 ms, against 9.32 ms at 900 MHz. The span ``REVISIT_LIMIT <<
TICK_SHIFT`` us, plus the sweeper lateness *L*, plus the longest wait for
``rel_ready``, must stay below 2^23 cycles of the core clock.

At the reset values (``REVISIT_LIMIT`` 8, ``TICK_SHIFT`` 10) the span is 8.19
ms, which leaves only 0.2 ms at 1 GHz, less than one tick of lateness. For the
1 GHz part, software must write ``REVISIT_LIMIT`` 7 or less at ``TICK_SHIFT``
10 (7.17 ms, leaving 1.22 ms) before it sets ``CONTROL`` bit 0, which resets
to 0 (design review V1). The reset value stays 8, because the released bench
and model hold it. The integration notes give the setting.

Edges
-----

The core of the grade, as of the 900 MHz part (``GRADE_CORE_AREA`` in
``flow/base.mk`` and ``flow/grade_1g.mk``), starts one row above the south
edge, at y = 0.270 um, so the first row's VSS rail, its via stacks and the
ends of the M5 and M9 straps, which the grid ends at the core edge, lie inside
the outline. The die and the macro places stay as they are, so the south row
of macros extends below the core edge by 0.246 um, as the die bounds the
macros and not the core. The grid places its straps from the core edge and
the tracks count from the die origin, so the horizontal M6 straps take an
offset that puts them back on the middle track of their group of four (0.130
um from the core edge instead of 0.144), and the M6 straps over the macros
count their groups from those core straps. Every shape of the layout lies
inside the outline on every layer, and its abstract shows exactly what the
layout has at each edge (``make check-abstract``, which fails on any shape
outside the outline).

Utilization
-----------

Utilization is measured as in section Outline, on the grade's placed design.
The 52% figure set the outline at RTL freeze, and the outline stays, so the
grade is not held to it (design review V2). It is held instead to legal
padded placement, no overflow in global routing and no markers of the
detailed router. Release 2.0's placed design measured 51.96% of its core,
against 51.95% for release 1.1, and routed with no overflow and no marker
(run clean-8c6c7ba and run record 1 GHz grade, placement and global
routing).

Compact derivative
==================

Release 3.3 is a cost-down derivative of the 900 MHz part for the chip's
smaller variant, which carries the slice in a smaller slot. It has the part's
function at 900 MHz in an outline 10% smaller, and its base layers carry spare
cells, so that a fix found after the masks are cut can be made in metal alone.
It is a new implementation of the patched sources (section Releases and
sources), from synthesis through the same scripts as the other releases.
Everything that differs stands in one settings file,
``flow/grade_compact.mk``, and ``make GRADE=compact`` builds the derivative in
``build/grade_compact``. Its sign-off configuration is
``signoff/fex_compact.toml``. Release 3.0 was the derivative built from
release 1.1's sources, and the figures of this section that name a run of
release 3.0 (compact-fourth, record-compact-2817a1a, clean-daaaa87) are its
figures. Release 3.3's figures stand in the targets table of the README.

What changes
------------

=============================  ==============================  ==============================================
Item                           900 MHz part                    Compact derivative
=============================  ==============================  ==============================================
Outline                        236.032 by 354.048 um,          223.744 by 335.616 um, 75,092.1 um2
                               83,566.7 um2
Core                           y from 0.270 um to the north    1,241 whole rows, y from 0.270 to 335.340 um
                               edge
North band                     38.0 um                         20.0 um
Channels                       51.516 um wide                  45.372 um wide
Utilization                    51.95% (release 1.1)            about 58%, spares included and given apart
Pins                           west and east along the spine,  the same sides and layers, over the shorter
                               north on M5                     edges
M9 straps and bumps            from the die size               re-derived from the same rules for the new die
Spare cells                    none                            a lattice of spare modules in every logic region
=============================  ==============================  ==============================================

Everything else stays as in the 900 MHz part: the clocks, uncertainties,
modes, port budgets, crossing and reset bounds and derates,
``BANK_QUEUE_DEPTH`` of 2, the patched bench, the macro kinds, count and
orientations, the trunk rule, the padding and reserved-track rules, and the
limits on skew (80 ps), insertion (350 ps), SLVT share (35%), IR drop (2.5%),
chain length (1,000 flops), latency (7 cycles) and throughput.

Outline and regions
-------------------

The outline is the largest 1.5:1 outline on the 0.512 um width grid that is at
least 10% smaller than release 1.1's 83,566.7 um2. The die is **223.744 by
335.616 um** (75,092.1 um2, 10.14% smaller), 874 by 1,311 groups of four M6
and M7 tracks, so the reserved-track pattern continues across neighbouring
slices. The next width, 224.256 um, gives 75,436 um2, only 9.7% smaller.

The rows of record macros stay 84 um tall, so the spine and the north band
share H - 168 um, 167.6 um in the compact outline against 186 um in release
1.1. The north band of release 1.1 is mostly empty, so it gives up 18 um and
the spine keeps its height.

=============  ====================  ==============================================================
Region         y (um)                Contents
=============  ====================  ==============================================================
South row      0.024 to 84.024       banks 0 to 3
Spine          84.024 to 231.600     ingress and release at the west end, bank queues, wheel and
                                     sweeper at the centre, export at the east end
North row      231.600 to 315.600    banks 4 to 7
North band     315.600 to 335.616    AHB slave, fabric half of the handshake, ``time_now`` pin
                                     registers, clock entry
=============  ====================  ==============================================================

Each channel is (223.744 - 4 x 33.25) / 2 = 45.372 um wide, and the open
width beside its state column falls from 43.2 to 37.0 um, 86% of release
1.1's. The bank engine's channel half narrows from about 21.6 to 18.5 um.

Macro places
------------

The macros keep release 1.1's arrangement, fitted to the narrower channels.
The outer record macros are flush with the west and east edges, each
channel's two state macros are stacked on its centre line, the wheel macros
face the sweeper at the spine centre, and the export macros stand at the east
end of the spine, 10 um from the east edge, with their pins facing west.
Orientations are those of release 1.1, so read data faces the spine.

==========================  ======  ================  ====================================
Macros                      Orient  x (um)            y (um)
==========================  ======  ================  ====================================
Records, banks 0 to 3       R180,   0, 78.622,        0.024
                            MX      111.872, 190.494
Records, banks 4 to 7       MY, R0  as above          231.600
State, banks 0 and 2        MX      51.744, 163.632   42.216
State, banks 1 and 3        R180    as above          0.024
State, banks 4 and 6        R0      as above          231.600
State, banks 5 and 7        MY      as above          273.792
Wheel A and B               MY, R0  91.512, 123.872   136.800
Export beats 0 and 1        R0      180.494           110.928, 157.920
==========================  ======  ================  ====================================

The arrangement was chosen by a trial at global routing (run record Compact
derivative, trial at global routing). The limit in the smaller outline is the
routing at the four channel mouths, the 20 um of each channel next to the
spine, where the queue, sweeper and close buses meet the read-to-write loops.
The trial first measured the mouths on release 1.1's routed database with the
trial's gcells and capacity adjustments (vertical load 64.6% to 69.6%), and
then took both the released arrangement and one with each channel's state
macros side by side at the channel's outer end to global routing in the
compact outline. The released arrangement routed with no overflow, its worst
mouth at 75.5% of its vertical capacity and placed setup slack of +63.5 ps at
the slow corner. The other left the mouths fully open (worst 64.4%) but
overflowed one gcell in the sweeper gap between the wheel macros, so the
released arrangement is kept.

Pins
----

The pins keep their sides and layers. West pins (223, ``upd_*`` and
``rel_*``) and east pins (259, ``exp_*``) are spread on M4 along the spine's
west and east edges, from 2 um above the south row to 2 um below the north
row, 143.6 um of each edge. At the placer's minimum distance of 0.5 um the east
pins need 129.5 um of it. The pin script, unchanged from release 1.1, sets
them at a 0.528 um pitch from the south end of each range, so the 259 east
pins take 136.2 um and leave about 7 um free at its north end, and the 223
west pins leave more. The north pins (180) use M5 over the whole north
edge, with ``clk_core`` within 1 um of the middle (x = 111.872 um). No pin is
on the south edge.

Edges
-----

As in the 900 MHz part and the 1 GHz grade, the core starts one row above
the south edge, at y = 0.270 um, so the first row's VSS rail, its via stacks
and the ends of the M5 and M9 straps, which the grid stops at the core edge,
lie inside the outline. At the
north edge a core of whole rows from 0.270 um would end with its 1,242nd row at
335.610 um, whose rail reaches 0.003 um past the outline and its M3 and M5 via
stacks 0.011 and 0.017 um past it (design review C1). The core therefore ends
on the 1,241st row at 335.340 um, 0.276 um below the north edge, and 0.267 um
are left above its top rail.
Both insets are settings (``GRADE_CORE_AREA``). The south row of macros starts
at y = 0.024 um and extends below the core edge, as in the 1 GHz grade. The
abstract check (``make check-abstract``), which fails on any shape outside the
outline, runs on the trial layouts (``make trial-abstract``) and on the
derivative's views.

Power grid and bumps
--------------------

The grid keeps release 1.1's layers, widths and pitches, which the grid script
lays from the core edge and the die size, and the M6 and M7 straps keep to the
middle track of their groups as in release 2.0. The bump arrays are derived
from the same rules for the new die: pad columns and rows 25 um apart from the
die centre, VSS on the middle column and row. The 223.744 by 335.616 um die
gets 24 VDD bumps (4 columns by 6 rows) and 35 VSS bumps (5 by 7). The nearest
VSS bump to the origin is centred at (11.872, 17.808) um and the nearest VDD
bump at (36.872, 42.808) um. ``scripts/power_sources.py --settings
flow/grade_compact.mk --config signoff/fex_compact.toml`` writes the feed
points, twelve for each bump.

In this die the first pad column from each side edge is a VSS column, centred
11.872 um from the west edge and 11.872 um from the east edge, so its four
M9 straps lie 4.872 to 19.872 um from the edge. The grid script's two VDD
straps along the west edge, centred 3 and 7 um from it, would then stand
closer to those VSS straps than the kit's 2 um of M9 spacing, so the script
lays them only where the first VSS column's centre is at least 17 um from the
edge (as in releases 1.0 to 2.0, at 18.016 um) and says in its log when it
does not. The derivative therefore has no VDD strap within 22 um of its west
edge (the nearest is a side strap of the first VDD column, centred at 22.372
um), and one VDD strap at its east edge, centred at 222.372 um, the repeat of
that column's western side pair of which only the first fits in the die.

The worst place is again the south-west and south-east strips, each a record
macro, a state column and logic fed down the M9 of one VDD column. The lowest
VDD bump row is now at y = 42.8 um, so the feed points stop at y = 36.8 um
instead of 46 um. The macros and their currents are those of release 1.1, so
the M9 term becomes 0.025 ohm/um x 0.324 mA/um x 36.8^2 / 2 = 5.5 mV, and the
other terms of section Power grid and IR drop, Budget, stay.

==============================  =============  =============
Part of the path                Release 1.1    Compact
                                (mV)           (mV)
==============================  =============  =============
M9 straps, bump to mesh         8.6            5.5
M8 mesh                         2.7            2.7
M7 and M6 straps and vias       1.0            1.0
M5 straps and V5                0.1            0.1
V4 and the macro M4 pins        0.2            0.2
Sum at the south-west state     12.6 (2.0%)    9.5 (1.5%)
column
Limit                           15.75 (2.5%)   15.75 (2.5%)
==============================  =============  =============

These are one-dimensional estimates, and sign-off measures the drop on the
routed layout. The budget gives no VSS figure: VSS has a pad column at each
side edge and on the die centre, and its path was not estimated.

Sign-off measured 5.92 mV (0.94%) on VDD, at a macro clock buffer on the
south edge of channel B beside bank 3's record macro (188.7, 0.5 um), and
5.20 mV (0.82%) on VSS, at a clock leaf buffer in the north row's channel B
(146.8, 236.8 um) (run record-compact-2817a1a). The drop is below
the estimate, but it rose against release 1.1's 0.89% and 0.65% (run
clean-f6e3790), where the estimate forecast a fall. The estimate takes the
macros' currents and the M9 length of release 1.1 and changes only the M9
term; it leaves out that the same current now flows through a mesh 10%
smaller in area, so the M8 and lower terms grow, and that the west edge has
no VDD strap. ``runs/ir_map_compact.png`` (VDD left, VSS right, full scale
2.5%) shows the drop of each rail, drawn by ``scripts/ir_map.py`` from that
run.

Clock tree
----------

The clock tree keeps its entry at the middle of the north edge, the trunk
rule and the tree settings of the 900 MHz part. The longest route from the
root to a corner of the die is 24 um shorter than in the 900 MHz part, so the
derivative is held to the same targets: insertion of at most 350 ps and skew
of at most 80 ps at the slow corner, on the basis of section Clock tree. On
release 3.0's routed layout (run compact-fourth) ``make GRADE=compact
grade-checks`` measured 322.1 ps of insertion and 45.8 ps of skew at the slow
corner, and 218.7 and 34.6 ps at the fast corner, with the insertion taken as
the latest arrival midway between early and late, against 342.2 ps for
release 1.1 on the same basis.

Timing exceptions of the compact derivative
-------------------------------------------

The derivative's constraint copies (``build/grade_compact/constraints``)
hold the exceptions of section Timing exceptions at the same lines as the
grade's copies, with the reset and crossing bounds at the 1,111 ps period. The counts of
the rows for func lines 72 and 76 are left for the release run of release
3.3. The other rows give the endpoints on release 3.0's routed layout (run
compact-fourth), counted by ``make check-exceptions`` (run
exceptions-compact) in the same way, on copies that held the same statements
on those lines. The sign-off column is the per-exception figure of the
sign-off exceptions check of run record-compact-2817a1a, whose sum was 7,624
excepted endpoints of 110,920 timed.

=====  ====  ===============  =========  ========  ==========================================
Mode   Line  Exception        Endpoints  Sign-off  Endpoints covered
=====  ====  ===============  =========  ========  ==========================================
func   72    set_max_delay                         reset pins, up to 1,111 ps
func   73    set_false_path   2,056      2,058     reset pins, hold
func   76    set_false_path                        ``rst_fabric_n`` to ``ahb_hreadyout``
func   80    set_max_delay    34         34        ``clk_core`` to ``clk_fabric``, 1,111 ps
func   81    set_max_delay    842        842       ``clk_fabric`` to ``clk_core``, 1,111 ps
func   82    set_false_path   34         34        ``clk_core`` to ``clk_fabric``, hold
func   83    set_false_path   842        842       ``clk_fabric`` to ``clk_core``, hold
shift  76    set_max_delay    2          34        ``clk_core`` to ``clk_fabric``, 1,111 ps
shift  77    set_max_delay    1          842       ``clk_fabric`` to ``clk_core``, 1,111 ps
shift  78    set_false_path   2          34        ``clk_core`` to ``clk_fabric``, hold
shift  79    set_false_path   1          842       ``clk_fabric`` to ``clk_core``, hold
=====  ====  ===============  =========  ========  ==========================================

The counts equal those of release 2.0 (section Timing exceptions of the
grade), and the two columns differ for the reasons given there: the two
blocked A2 inputs of the reset bypass gates are timed by line 72 alone and
counted under line 73 by sign-off, and in ``shift`` sign-off counts the scan
data inputs that the case value of ``scan_en`` leaves untimed.

You recount the table on the routed layout with the command below, which
fails on every figure that differs from it and on a row without a count::

   make check-exceptions EXCEPTIONS_LAYOUT=build/grade_compact/backend/results/asap7/fex/eco/6_final.def \
       EXCEPTIONS_SDC_DIR=build/grade_compact/constraints \
       EXCEPTIONS_SECTION='Timing exceptions of the compact derivative' \
       PLATFORM_DIR=build/grade_compact/fex/platform/asap7 CHECKS_DIR=build/checks/exceptions_compact

Spare cells
-----------

The spares are about 1% of the instances, in modules of one fixed mix of the
kit's LVT cells, each in a small drive. The kit has no two-input multiplexer,
so an AO22 stands in for it, with the module's inverter for the select.

============================  ==============================  ==========
Kind                          Cell                            Per module
============================  ==============================  ==========
Inverter                      ``INVx1_ASAP7_75t_L``           1
Buffer                        ``BUFx2_ASAP7_75t_L``           1
NAND2                         ``NAND2x1_ASAP7_75t_L``         1
NOR2                          ``NOR2x1_ASAP7_75t_L``          1
AND2                          ``AND2x2_ASAP7_75t_L``          1
OR2                           ``OR2x2_ASAP7_75t_L``           1
XOR2                          ``XOR2x1_ASAP7_75t_L``          1
AOI22                         ``AOI22x1_ASAP7_75t_L``         1
OAI22                         ``OAI22x1_ASAP7_75t_L``         1
Multiplexer                   ``AO22x1_ASAP7_75t_L``          1
Clock gate                    ``ICGx1_ASAP7_75t_L``           1
Flip-flop                     ``DFFHQNx1_ASAP7_75t_L``        1
Flip-flop with set and reset  ``DFFASRHQNx1_ASAP7_75t_L``     1
Tie cells                     ``TIEHIx1`` and ``TIELOx1``     1 each
============================  ==============================  ==========

The functional flops are all scan flops but the four reset synchronizer
stages, which are ``DFFASRHQNx1``, so the spare flops are a plain
``DFFHQNx1`` and a ``DFFASRHQNx1``. A module is 15 cells in about 2.2 by 1.1
um. A spare flop has three signal pins, so it gets no padding, and the AOI22,
OAI22, AO22, clock gate and set-reset flop are padded like any other cell.

The modules are placed by footprint, on a lattice over every logic region
(channels, spine and north band), so that every placement site lies within 35
um of Manhattan distance, from the site's centre to the spare cell's centre,
of a spare of each kind. At the derivative's mean density, about 38% over the
logic area, a lattice by logic area would not reach 35 um (design review C5).
The lattice has a pitch of 62 um, with rows 31 um apart and every other row
shifted by half a pitch, so that no point lies farther than 31 um from a
lattice point, and 4 um of the reach are left for the spread of a module and
for legalization. A lattice point on a macro, a placement blockage or a
channel mouth moves to the nearest fitting spot within a quarter pitch or is
dropped, modules are then added where a sampled site is still out of reach,
and modules whose every site another module also reaches are dropped. The
script tries 32 shifts of the lattice and keeps the one with the fewest
modules. Every module keeps 1.08 um clear of each placement blockage and of
the four channel mouths, the 20 um of each channel next to the spine between
the record macros.

On the routed derivative (run compact-fourth) the lattice is shifted 38.75 um
east and has 56 modules: 34 laid from lattice points and 24 added in gaps
beside the macros, less 2 dropped again. They hold 840 spare cells, 1.11% of the 75,533 cells of the synthesized
netlist and 0.72% of the final layout's instances without fill, decap and tap
cells. No spare cell lies in a channel mouth, and the farthest site from a
spare of each kind is 33.94 um (the flip-flop). The tie-low net of a module
drives its 31 tied inputs.

The spares are created after global placement and timing-driven resizing and
before detailed placement. Their inputs are tied through tie cells in the
module, their outputs are left open, and the clock pins of the spare
flip-flops and clock gate are tied inactive. The gates and tie cells are
dont_touch. The flip-flops are left free, because a dont_touch flip-flop stops
the tree builder. The spares follow the padding rule like any cell, are not
scan flops and are on no chain. The scan check names them as spares and still
fails on any functional flip-flop off a chain. ``make check-spares`` reports
the spares by kind and region and the farthest placement site from each kind.
The equivalence of the placed and final netlists to the patched RTL and the
bench on the final netlist show that the spares change nothing.

Utilization
-----------

Utilization is measured as in section Outline, on the derivative's placed
design, with and without the spares, next to release 1.1's 51.95%. On the
placed design of run compact-fourth, release 1.1's cells and macros fill
57.83% of the 74,962.5 um2 of the derivative's rows, and 57.98% with the
116.8 um2 of spares (``check-utilization``). The utilization check is held to
58.5% of the rows, since the 52% figure sized release 1.1's outline and the
derivative's outline is set by the area target. The floorplan check holds the
plan's figure on its own basis, 57.7% of the die area (43,349 um2 of cells
and macros in 75,092.1 um2, ``GRADE_UTILIZATION_TARGET_PCT``), so the two
figures differ by their denominators. The derivative is held to legal padded placement, no overflow in
global routing and no markers of the detailed router.

Protocol models
===============

The protocol between updates, releases and closes, and the bank pipeline,
were model-checked before their RTL was written. The models hold the block to
these properties:

* A handle is owned either by the classifier or by exactly one live flow, and
  a released handle is offered once.
* An exported record counts all updates accepted at or before its release and
  none after.
* A release precedes its record, and a close follows all earlier updates to
  its bank.
* No state of the bank pipeline, wheel queue, insertion register and sweeper
  port can stall for good.

The rules they fixed are part of the sections above: the issue rule for new
flows, the merge rules, the guaranteed queue read, the three landing entries
(checked at a depth of 2), forwarding from the youngest entry, and one token
place for each export slot. The pipeline model lets a close wait at E5 and
needs the rule that the write buffer does not drain during that wait. The RTL
never lets the merge stage wait, because a close issues only when its close
register is free, so the rule holds without extra logic. The models, their
sizes and their counterexamples are recorded in Protocol models.
