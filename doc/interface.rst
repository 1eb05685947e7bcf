====================================
Bowfin-FEX interface specification
====================================

The block ``fex`` talks to the classifier over two west ports on
``clk_core``, an update stream in and a handle release stream out. Exported
records leave on an east AXI4-Stream port to the packetizer, also on
``clk_core``. Software reaches the configuration and counters through a
32-bit AHB-Lite slave on ``clk_fabric``. Everything you can see at these
ports is described here, including the outcome wherever two requests meet on
one handle, row, slot or register.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``clk_fabric``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - core domain reset, low active, asynchronous assertion
   * - ``rst_fabric_n``
     - in
     - 1
     -
     - fabric domain reset, low active, asynchronous assertion
   * - ``upd_valid``
     - in
     - 1
     - ``clk_core``
     - update offered
   * - ``upd_ready``
     - out
     - 1
     - ``clk_core``
     - update can be accepted
   * - ``upd_data``
     - in
     - 208
     - ``clk_core``
     - update word
   * - ``rel_valid``
     - out
     - 1
     - ``clk_core``
     - handle release offered
   * - ``rel_ready``
     - in
     - 1
     - ``clk_core``
     - classifier takes the handle
   * - ``rel_handle``
     - out
     - 11
     - ``clk_core``
     - released handle
   * - ``exp_tvalid``
     - out
     - 1
     - ``clk_core``
     - export beat offered
   * - ``exp_tready``
     - in
     - 1
     - ``clk_core``
     - packetizer takes the beat
   * - ``exp_tdata``
     - out
     - 256
     - ``clk_core``
     - export beat
   * - ``exp_tlast``
     - out
     - 1
     - ``clk_core``
     - 1 on beat 1, the last beat of a record
   * - ``time_now``
     - in
     - 32
     - ``clk_core``
     - current time in microseconds, the time base of the packet timestamps
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``clk_fabric``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - ``clk_fabric``
     - AHB-Lite slave outputs, ``ahb_hresp`` is 0 for OKAY and 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, the synchronized resets then follow the reset pins
   * - ``scan_in``
     - in
     - N
     -
     - scan chain inputs, N = 28
   * - ``scan_out``
     - out
     - N
     -
     - scan chain outputs, held low outside test mode

``upd_ready``, ``rel_valid``, ``rel_handle``, ``exp_tvalid``, ``exp_tdata``
and ``exp_tlast`` come from flops. ``upd_ready``, ``rel_valid`` and
``exp_tvalid`` are also gated by the synchronized core reset after their
flops. ``rel_handle`` has a meaning only while ``rel_valid`` is high, and
``exp_tdata`` and ``exp_tlast`` only while ``exp_tvalid`` is high.

Update ingress
==============

An update is accepted at each rising edge of ``clk_core`` at which
``upd_valid`` and ``upd_ready`` are both high, and ``upd_data`` is sampled
at that edge only. ``upd_ready`` does not depend on ``upd_valid``, and the
block places no other rule on ``upd_valid`` or ``upd_data``, so the
classifier may drop ``upd_valid`` or change ``upd_data`` without a transfer.
``upd_ready`` falls a few cycles after a bank queue fills and while the core
domain is in reset or initializing.

=========  ========================================================================
Bits       ``upd_data`` field
=========  ========================================================================
10:0       handle (bits 2:0 select the bank, bits 10:3 the row)
26:11      packet length in bytes
58:27      packet timestamp in microseconds
66:59      TCP flags in header order: bit 59 FIN, 60 SYN, 61 RST, 62 PSH, 63 ACK,
           64 URG, 65 ECE, 66 CWR
67         new-flow bit
70:68      timeout profile, read only with the new-flow bit
79:71      reserved, ignored
207:80     flow key, read only with the new-flow bit
=========  ========================================================================

A new flow (bit 67 set) on a free handle starts a record. The key and
profile are taken from the word, the byte count is the packet length, the
packet count is 1, first seen and last seen are the timestamp, the flags are
the packet flags, and the flow becomes active. ``NEW_FLOWS`` counts it. A new
flow on an active handle is dropped without any change to the flow and is
counted in ``NEW_FLOWS_DUPLICATE``.

An ordinary update (bit 67 clear) on an active handle adds the packet length
to the byte count and 1 to the packet count, replaces last seen with its
timestamp and ORs its flags into the flags. The key and profile fields are
ignored. An ordinary update on a free handle is dropped and counted in
``UPDATES_STALE``.

Updates to one handle take effect in acceptance order. Each update is stored
six cycles after it is accepted when there is no contention, at most seven.
When a packet count reaches 2^23 or a byte count reaches 2^39, the count-limit
bit of the flow is set, and the flow is exported with reason count limit at
its next visit. Packet lengths are 16 bits, so the packet mark is always
reached first, and no flow reaches the byte mark before it.

Handle release
==============

The sweeper releases a handle when its flow expires. ``rel_valid`` rises with
the handle on ``rel_handle``, and both hold until the transfer at the rising
edge at which ``rel_valid`` and ``rel_ready`` are both high. That edge is the
release cycle *T* of the flow. After a transfer ``rel_valid`` is low for at
least one cycle, so each handle is offered once and releases leave at most one
every two cycles. ``rel_ready`` may be held high or toggled in any pattern,
and it acts in the cycle in which it is sampled. ``rel_ready`` high while
``rel_valid`` is low has no effect. A core reset drops ``rel_valid`` at once
and cancels the offer, and the handle is then free with all others.

After *T* the handle belongs to the classifier. Updates to the handle
accepted at or before *T* are counted in the exported record, and those
accepted after *T* are not.

Export stream
=============

Each expired flow leaves as one record of two beats. Beat 0 has ``exp_tlast``
low and beat 1 has it high. The beats of one record are not interleaved
with another record, but ``exp_tvalid`` may be low between them. Once
``exp_tvalid`` is high, it stays high with ``exp_tdata`` and ``exp_tlast``
stable until ``exp_tready`` is high at a rising edge. ``exp_tready`` may be
held low for any time, but a long stall holds up the sweeper, as the
integration notes explain. While the stream is held, exactly 64 released
records wait for export. The 65th expired flow is not released until beat 1
of a waiting record has left.

The release of a flow always comes before beat 0 of its record. Records may
leave in a different order from their releases.

Beat 0 is the record word of the flow.

=========  ====================================================
Bits       Beat 0 field
=========  ====================================================
127:0      flow key
167:128    byte count (40 bits)
191:168    packet count (24 bits)
223:192    first seen, the timestamp of the new flow
255:224    last seen, the timestamp of the latest update
=========  ====================================================

=========  ====================================================================
Bits       Beat 1 field
=========  ====================================================================
10:0       handle
13:11      timeout profile
21:14      accumulated TCP flags, final
23:22      reason: 0 idle, 1 FIN-or-RST idle, 2 active, 3 count limit
24         count-limit bit of the final state
31:25      0
63:32      export time
255:64     0
=========  ====================================================================

The reason is decided when the sweeper finds the flow expired. A flow whose
count-limit bit was set at the decision is exported with reason count limit.
When the idle test (FIN-or-RST idle once either flag is set) and the active
test both held at the decision, either reason may be reported, and a test must
accept both. Bit 24 can be set with another reason, because updates up to *T*
may reach the count limit after the decision.

The export time is ``time_now`` as registered inside the block when the
record is taken from its bank. It lies between the ``time_now`` values at *T*
and at the beat 0 transfer, both seen two cycles late through the input
registers of the block.

Expiry timing
=============

The deadlines of a flow are last seen plus the idle timeout of its profile
(the FIN-or-RST idle timeout once either flag is set), and first seen plus
the active timeout. An age with bit 31 set counts as zero. No flow is released
before its earliest deadline.

The bounds below hold once the sweeper has caught up with ``time_now``. After
a core reset the sweeper stands at slot 0. While ``CONTROL`` bit 0 is clear it
keeps its slot, and a change of ``TICK_SHIFT`` moves the slot of
``time_now``. In each case the sweeper then starts every slot between its own
and that of ``time_now`` in turn, taking about seven cycles for each empty
slot plus the walk of each filled one. It has caught up when
``SLOTS_STARTED`` grows by one for each tick that passes.

Once the sweeper has caught up, and with ``rel_ready`` and ``exp_tready``
held high, an expired flow is offered on ``rel_handle`` at the latest

* one tick after its deadline, or, when that deadline had passed at the
  update that set it, one tick after the end of the microsecond in which that
  update was accepted, or ``REVISIT_LIMIT`` ticks after its count-limit bit
  was set,
* plus two cycles for each sweep read ahead of it (three in a chain that sits
  in one bank), a flow read in two slots counting twice,
* plus 400 cycles.

The idle deadline of the bound counts from the newest last seen that the flow
has had. An update with an older timestamp still replaces last seen, but the
flow stays on the wheel where the newer time placed it. A new flow whose
deadline has passed is placed in the slot after the latest slot start.

An ordinary update never moves its flow on the wheel, and a flow that has seen
neither flag is placed at most the FIN-or-RST idle timeout ahead. For a
deadline set by an ordinary update with FIN or RST, the first term is
therefore the later of one tick after the deadline and the longer of one tick
and the FIN-or-RST idle timeout after the end of the microsecond in which the
update was accepted.

A test that holds ``rel_ready`` or ``exp_tready`` low, or makes the sweeper
late, must add to this bound the cycles of the stall and of the catch-up after
it, about seven cycles for each slot started late plus the walks. A sweeper
256 or more slots behind catches up only the remainder modulo 256, and the
flows in the other slots wait for the next turn of the wheel.

A sweep sees the record as it stands at its read, with every update that has
reached the read stage of the bank. The ages of the expiry test and the
deadline of a reinsertion count from the time of that read, however long the
flow then waits in the sweeper for the release port or an export slot. An
update still in the skid FIFO or a bank queue is not seen, and the expiry
decision may then be taken on the older record. The update is still counted
in the export when it was accepted at or before *T*.

A test may take an accepted update as visible to the sweeper 64 cycles after
its acceptance, or 2,048 cycles when all updates go to one bank, as long as no
new flow accepted before it is still waiting for its wheel insertion. A new
flow waits while the wheel is busy with other new flows or with the commands
of the sweeper (design review S1), and every update behind it in the skid FIFO
or in its bank queue waits with it, whether ``upd_ready`` is high or low. No
bound is given for that wait. After a burst of new flows, a test must accept a
decision on the older record for the updates accepted behind them.

Current time
============

``time_now`` counts microseconds, modulo 2^32, from the same time base as the
packet timestamps. It is registered at the north pin and again inside
the block, so the block sees it two cycles late. A jump forward makes the
sweeper walk the skipped slots late, and no flow is exported early because of
it. ``time_now`` may step forward by any amount in any cycle, and the
timeouts, the tick and the first two time limits of the specification
(section Time limits) count in its units. The third limit, which keeps the
counters from wrapping, counts ``clk_core`` cycles.

Register port
=============

The slave takes a transfer in the address phase when ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high, so NONSEQ and SEQ act alike.
IDLE and BUSY transfers get a zero-wait OKAY and have no effect. Registers are
32-bit words at word-aligned byte addresses. The ID register is in the fabric
domain and answers without wait states. All other registers are in the core
domain and are reached through the four-phase handshake, which adds wait
states. Their number is not fixed, and a test must not depend on it. A core
register access that ends with OKAY has taken effect in the core, so the next
access sees it. The next address phase is taken in the last cycle of a
response, OKAY or ERROR.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - Response
   * - Word access (``ahb_hsize`` = 2) to ID
     - OKAY, no wait states
   * - Word access to a core register while the core is ready
     - OKAY after wait states
   * - Write to a read-only register or field, ID and the counters included
     - ignored, OKAY
   * - Unmapped address, ``ahb_haddr[1:0]`` not 0, or ``ahb_hsize`` not 2
     - ERROR (two cycles), no effect
   * - Core register while the core domain is in reset or initializing, or
       when a core reset falls into the access (see below)
     - ERROR (two cycles), no effect

``ahb_hreadyout`` is low during the wait states of a core access and in the
first cycle of an ERROR response, and high otherwise, also while the fabric
domain is in reset. ``ahb_hresp`` is high in both cycles of an ERROR response
and low otherwise. ``ahb_hrdata`` is defined only in the last cycle of an OKAY
read.

The fabric side learns of a core reset and of the end of initialization
through a two-flop synchronizer, so its view lags the core by up to three
``clk_fabric`` cycles. A core register access must end with ERROR when
``rst_core_n`` fell at least three ``clk_fabric`` cycles before the first
cycle of the response.
When it fell later, the response may be OKAY or ERROR, and an OKAY read
returns the value from before the reset. Likewise an access may still get
ERROR during the first three ``clk_fabric`` cycles after ``upd_ready`` first
rises at the end of initialization. Whatever access was in flight, all core
registers hold their reset values after a core reset, because a request that
is still high when the reset ends is never carried out.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 14 36

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4645_5801
     - constant
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - bit 0 sweep enable
   * - 0x008
     - ``TICK_SHIFT``
     - RW
     - 10
     - bits 4:0, slot = (time >> ``TICK_SHIFT``) mod 256
   * - 0x00C
     - ``REVISIT_LIMIT``
     - RW
     - 8
     - bits 7:0, in slots, 1 to 255 (0 acts as 1)
   * - 0x010
     - ``STATUS``
     - RO, W1C
     - 0x0000_0002
     - bit 0 ready, bit 1 core reset seen
   * - 0x020
     - ``UPDATES_ACCEPTED``
     - RO
     - 0
     - update handshakes
   * - 0x024
     - ``UPDATES_MERGED``
     - RO
     - 0
     - updates merged into a queue entry
   * - 0x028
     - ``UPDATES_STALE``
     - RO
     - 0
     - updates dropped because the handle was free
   * - 0x02C
     - ``NEW_FLOWS``
     - RO
     - 0
     - flows started
   * - 0x030
     - ``NEW_FLOWS_DUPLICATE``
     - RO
     - 0
     - new flows dropped because the handle was active
   * - 0x034
     - ``FLOWS_RELEASED``
     - RO
     - 0
     - release handshakes
   * - 0x038
     - ``RECORDS_EXPORTED``
     - RO
     - 0
     - beat 1 handshakes
   * - 0x03C
     - ``FLOWS_SWEPT``
     - RO
     - 0
     - sweep reads completed by the sweeper
   * - 0x040
     - ``WALK_CYCLES``
     - RO
     - 0
     - cycles in which the sweeper was walking a chain
   * - 0x044
     - ``SLOTS_STARTED``
     - RO
     - 0
     - slot starts
   * - 0x048
     - ``COUNT_LIMIT_EXPORTS``
     - RO
     - 0
     - flows expired with reason count limit
   * - 0x100 + 16p
     - ``PROFILE_p_IDLE``
     - RW
     - 0
     - idle timeout of profile p (p = 0 to 7), microseconds
   * - 0x104 + 16p
     - ``PROFILE_p_FIN_IDLE``
     - RW
     - 0
     - FIN-or-RST idle timeout
   * - 0x108 + 16p
     - ``PROFILE_p_ACTIVE``
     - RW
     - 0
     - active timeout
   * - 0x10C + 16p
     - reserved
     - RO
     - 0
     - reads 0

All other addresses in 0x000 to 0xFFF are unmapped. Unused bits of a mapped
register read 0 and ignore writes.

The counters are 32 bits wide and wrap. Only a core reset clears them, and a
write to a counter is ignored. A counter counts an event a few cycles after
it happens inside the block, and ``UPDATES_STALE`` counts an update only when
it reaches its bank, so a read during traffic may miss the latest events.
Once traffic has stopped, ``UPDATES_ACCEPTED``, ``UPDATES_STALE``,
``NEW_FLOWS``, ``NEW_FLOWS_DUPLICATE``, ``FLOWS_RELEASED``,
``RECORDS_EXPORTED`` and ``COUNT_LIMIT_EXPORTS`` are exact counts of the
events in their table. ``UPDATES_STALE`` counts every dropped update, those
merged into one queue entry included. The other four depend on bank and
sweeper timing, and a test may rely only on these bounds:

* ``UPDATES_MERGED`` is at most the number of ordinary updates whose
  predecessor in their bank, in acceptance order and counting close tokens,
  was an ordinary update of the same handle.
* ``FLOWS_SWEPT`` is at least ``FLOWS_RELEASED``.
* ``WALK_CYCLES`` is at least ``FLOWS_SWEPT``.
* ``SLOTS_STARTED`` counts the slot starts, which depend on ``time_now``,
  ``TICK_SHIFT``, ``CONTROL`` bit 0 and the walks.

``STATUS`` bit 1 is set by each core reset, power-up included, and is
cleared by writing 1. Bit 0 becomes 1 when initialization ends. Because a core
register cannot be read during reset or initialization, an OKAY read always
returns bit 0 set, and an ERROR response is how you see that the core is not
ready. A counter read is exact, including a read in the cycle in which the
lower half carries into the upper.

A core reset returns all registers to their reset values. With all timeouts at
0, each flow would expire at its first visit, so you must program the block
in this order after each core reset:

1. Read ``STATUS`` until the response is OKAY, then write 1 to bit 1.
2. Program the profiles in use, ``TICK_SHIFT`` and ``REVISIT_LIMIT`` within
   the time limits of the specification (section Time limits).
3. Set ``CONTROL`` bit 0.

A timeout written later applies to flows checked after the write
completes. A flow checked while the write is in progress uses the old or the
new value. A change of ``TICK_SHIFT`` while flows are filed exports no flow
early, but filed flows may be visited up to one wheel turn late. When
``CONTROL`` bit 0 is cleared, the walk of the current slot is finished and no
further slot is started. Flows that this walk finds expired are still released
and exported, and so are records already waiting. After that no flow expires
until the bit is set again, while updates, new flows and insertions go on.

Resets
======

Each domain can be reset alone. A reset takes effect with the clock of its
domain running. The internal reset lasts at least two more edges of that
clock after the pin is released, so any assertion that meets the pulse width
of the synchronizer flops resets the whole domain. Both resets must be
asserted at power-up, and they may be released in either order.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - While asserted and initializing
     - After it ends
   * - ``rst_core_n`` alone
     - ``upd_ready``, ``rel_valid`` and ``exp_tvalid`` are low from the moment
       the pin falls, until initialization ends. ``upd_ready`` rises with
       the 259th ``clk_core`` edge after the pin rises, so the first update
       can be accepted at the 260th (one edge later if the first synchronizer
       stage resolves late, two edges earlier in test mode). All flows are
       dropped without export, and all handles become free. A record on the
       stream may end after beat 0. Core register accesses get ERROR, and ID
       reads OKAY. The AHB side keeps working.
     - ``upd_ready`` rises. An update held on ``upd_valid`` is accepted in
       that first cycle and handled normally. Registers hold their reset
       values, and ``STATUS`` bit 1 is set. ``rel_valid`` and ``exp_tvalid``
       stay low until a flow expires.
   * - ``rst_fabric_n`` alone
     - With the master in reset (``ahb_htrans`` IDLE), ``ahb_hreadyout`` is
       sampled high at the second ``clk_fabric`` edge after the pin falls and
       at every edge after it, as AHB-Lite asks of a slave in reset.
       ``ahb_hresp`` is sampled 0 from the second edge on, except that an
       ERROR whose first cycle is sampled at the first edge has its second
       cycle sampled at the second. A data phase in progress when the pin
       falls ends with the reset and gets no response. The synchronized reset
       is released two ``clk_fabric`` edges after the pin rises (three if the
       first stage resolves late). An address phase that completes in those
       cycles has no effect and gets a two-cycle ERROR response, so the
       master must stay idle for three edges after the pin rises. Core registers keep their
       values, and updates, releases and exports go on.
     - Every address phase is taken, from the first cycle after the release
       on, and gets its normal response. No response is given for a data
       phase that the reset ended. A core register access taken within 15
       ``clk_fabric`` cycles of the release gets wait states until they
       have passed.
   * - Both
     - as above for each port
     - either order of release is allowed

The classifier handle pool and the packetizer must be reset with the core
domain, because a core reset frees all handles and may cut a record after
beat 0.

In test mode the synchronized resets follow the reset pins directly.

Where requests meet
===================

The tables give the outcome wherever two requests meet on one handle, row,
slot, port or register. Where the order is free, both outcomes are allowed and
a test must accept either. *T* is the release cycle of the handle *h*, and
"accepted" means the update handshake on the west port.

Updates, releases and exports of one handle
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Ordinary update to *h* accepted at or before *T*
     - Counted in the exported record.
   * - Ordinary update to *h* accepted in cycle *T*, the same cycle as the
       release handshake
     - Counted in the exported record. The close of *h* is ordered directly
       behind the update accepted in cycle *T*.
   * - Ordinary update to *h* accepted after *T*, with no new flow on *h* in
       between
     - Dropped and counted in ``UPDATES_STALE``. The exported record is
       unchanged.
   * - Ordinary update to *h* accepted after a new flow that reused *h*
     - Applied to the new flow.
   * - New flow on *h* while *h* is offered on ``rel_handle``, or accepted
       in cycle *T*
     - *h* is still active, so the new flow is a duplicate. It is dropped
       and counted in ``NEW_FLOWS_DUPLICATE``, and the old record is
       exported unchanged.
   * - New flow on *h* accepted after *T* (handle reuse)
     - Starts a fresh record after the close, whatever the bank timing. The
       old record holds only updates accepted at or before *T*.
   * - New flow on an active handle
     - Dropped and counted in ``NEW_FLOWS_DUPLICATE``. The flow, its record
       and its timers are unchanged.
   * - Two new flows on one free handle, back to back
     - The first starts the flow, the second is a duplicate.
   * - Two or more ordinary updates to one handle, back to back or spaced
     - The record is the same as if each were applied alone in acceptance
       order. Back-to-back updates may merge in the bank queue, and
       ``UPDATES_MERGED`` counts each merge, a number that depends on bank
       timing (section Register map). A merge never spans a close or a new
       flow. Back-to-back updates to one handle are taken at one per cycle
       at any ``BANK_QUEUE_DEPTH`` (design review S5).
   * - Ordinary update right behind a new flow on the same handle (design
       review S4)
     - Never merged into the new-flow entry. It applies to the new flow when
       the new flow starts, and to the existing flow when the new flow is a
       duplicate.
   * - Update in flight while the sweeper checks its flow
     - The sweep sees the record as of its read (section Expiry timing), so
       the flow may expire on the older record. If the flow is released, the
       update is in the record when it was accepted at or before *T*.
   * - Release and export of one flow
     - The release handshake always comes before beat 0 of the record.
   * - Releases and exports of different flows
     - Records may leave in a different order from their releases (free).
   * - Idle and active tests both hold when a flow is checked
     - Reason idle (or FIN-or-RST idle) or active (free). A set count-limit
       bit always gives reason count limit.
   * - Update that takes the count over the limit after the expiry decision
       but at or before *T*
     - Counted in the record, and beat 1 bit 24 is set, with the reason
       decided earlier.
   * - Packet timestamp ahead of ``time_now`` (design review S6)
     - The age counts as zero, so the flow does not expire on that test.

Internal resources
------------------

These cases arise inside the block. Each has a fixed outcome, which the
ports show.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Link write and update on one state word
     - Both changes are kept.
   * - Insertion and slot start on one slot
     - Cannot meet. An insertion targets a slot one to 255 slots ahead of the
       slot that the sweeper started last, and the wheel executes slot starts
       and insertions in order from one queue.
   * - New flows in a bank while the wheel insertion queue is full (design
       review S1)
     - New flows in that bank wait, sweeping goes on, and no insertion is
       lost. Ingress stalls once the credits and skid FIFO are used up.
   * - Long run of sweeps in one bank (design review S2)
     - The head of that bank queue waits at most nine cycles for its read.
   * - Export stream held while flows expire
     - Exactly 64 released records wait. No further handle is released
       until beat 1 of a record has left.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - AHB write to a register that the core changes in the same cycle
     - Cannot meet. The configuration registers change only by AHB writes
       and core resets. ``STATUS`` bit 1 is set only by a core reset, during
       which a core register access gets ERROR and has no effect. ``STATUS``
       bit 0 and the counters are changed only by the core, and writes to
       them are ignored.
   * - Counter clear and increment
     - Cannot meet. Only a core reset clears the counters, and no port
       transfer takes place while the core domain is in reset.
   * - Counter read in the cycle of a counted event
     - Value before or after the event (free).
   * - Timeout write while a flow of that profile is checked or inserted
     - Old or new value (free). Flows checked or inserted after the write
       completes use the new value.
   * - ``TICK_SHIFT`` or ``REVISIT_LIMIT`` write while insertions are in
       progress
     - Each insertion in progress uses the old or the new value (free). No
       flow is exported early because of it.
   * - Two AHB transfers back to back
     - The second address phase is taken in the last cycle of the first
       response, and the second access follows the first.
   * - Core register access while the core domain is in reset or
       initializing
     - ERROR, no effect. ID reads OKAY.
   * - Core register access in flight when ``rst_core_n`` falls
     - ERROR when the pin fell at least three ``clk_fabric`` cycles before
       the first cycle of the response, otherwise OKAY or ERROR (free). The
       registers hold their reset values after the reset in either case.
   * - Core register access in the first three ``clk_fabric`` cycles after
       ``upd_ready`` rises at the end of initialization
     - OKAY or ERROR (free). After those cycles, OKAY.
   * - ``STATUS`` bit 1 write of 1 during a core reset
     - ERROR. The bit stays set.
   * - AHB address phase that completes while the synchronized fabric reset
       is asserted, after the pin has risen (design review S3 and E2)
     - Not taken, no effect. Its data phase is a two-cycle ERROR response,
       which may run on past the release. Whether the third edge after the
       pin still falls in reset depends on how the synchronizer resolves, so
       an address phase at that edge may get either outcome.
   * - AHB address phase in the first, second or any later cycle after the
       synchronized fabric reset is released
     - Taken, with its normal response. An ID read in the first cycle
       returns OKAY without wait states, and an unmapped address gets a
       two-cycle ERROR.
   * - Core register access in flight when ``rst_fabric_n`` falls
     - The access takes effect at most once. Its data phase ends with the
       reset, and the block gives no response for it after the reset.
   * - Core register access taken within 15 ``clk_fabric`` cycles after a
       fabric reset
     - Wait states until the 15 cycles have passed, then its normal
       response.

Resets and ports
----------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - Core reset during a release offer or an export record
     - The offer is withdrawn, and the record may end after beat 0. All
       handles are free after the reset.
   * - Update offered in the first cycle that ``upd_ready`` is high after a
       core reset
     - Accepted and handled normally.
   * - Fabric reset during updates, releases and exports
     - No effect on them.

Test ports
==========

In ``shift`` mode both clocks run at 10 ns, and ``scan_en`` and
``test_mode`` are 1. ``scan_in`` and ``scan_out`` carry 28 chains, each in
one clock domain. Chain 0 holds the fabric domain's flops, and chains 1 to 27
the core domain's. Each chain holds at most 1,000 flops, and the integration
notes give their lengths. Outside test mode ``scan_out`` is held low, and
``scan_en`` and ``test_mode`` must be 0.
