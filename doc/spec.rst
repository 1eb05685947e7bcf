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
about 49,000 standard cells (estimate) and 20 SRAM macros. At that size a
hardened sub-partition buys nothing, so the flat timing of ``fex`` is the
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
     - Queue of ``BANK_QUEUE_DEPTH`` entries plus landing entries, merging
   * - ``bank`` (8)
     - channels
     - Read-modify-write of the record and state macros, sweeper port,
       write buffer, insertion register, close output
   * - ``bank_hazard`` (8)
     - channels
     - Row compare and forwarding from the merge stage and write buffer
   * - ``wheel``
     - spine centre
     - Head and tail macros, one ordered queue of slot starts and insertions
   * - ``sweeper``
     - spine centre
     - Tick, chain walk, timeout tests, expire or reinsert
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
one behavioural model per macro type, because the kit models OR a write into
the stored word and the 64x256 macro ships without a model. The same models
serve the testbench, gate-level simulation and equivalence.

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
forward select and the byte add are fixed to one cycle, estimated at about
620 ps at the slow corner.

``upd_ready`` is a flop output computed from skid FIFO occupancy. It does not
depend on the bank state of the current cycle, because the west budget leaves
no time for that. The ingress dispatches in acceptance order and holds one
credit count per bank. Dispatch takes a credit, and the queue returns it when
the entry issues or when the update merges. A bank without credit stalls
dispatch, which fills the skid FIFO and lowers ``upd_ready`` a few cycles
later. The FIFO holds |TBD-skid-depth| entries, enough for the updates still
in flight when ``upd_ready`` falls.

Each bank queue has ``BANK_QUEUE_DEPTH`` entries (a parameter of ``fex``,
default 4, allowed 2 to 6) plus |TBD-landing-entries| landing entries. The
landing entries cover the credit round trip, the cycles from taking a credit at
E1 to seeing it returned at E1, and the ingress counts credits for all of
them. A stream of updates to one handle then merges at one per cycle at any
allowed depth (second review case 5).

Merging follows three rules:

* An update without the new-flow bit merges into the tail entry when that
  entry holds an unissued ordinary update of the same handle.
* An update never merges into a new-flow entry. If the new flow is later
  rejected as a duplicate, the update still applies to the existing flow, so
  the record does not depend on bank timing (second review case 4).
* A new flow never merges and always takes its own entry, so a stale update of
  a released handle cannot absorb the next flow on that handle.

A merged entry stops merging when its packet or byte sum would overflow its
field. When a result reaches 2^23 packets or 2^39 bytes, the bank sets the
count-limit bit of the state word. Updates to one flow that are not back to
back meet in the bank pipeline instead, where the hazard unit forwards the
newest value of the row from the merge stage or the write buffer.

Bank engine
===========

Each bank runs one ordered read-modify-write pipeline over its record and
state macros. Work comes from the bank queue (update, new flow, close) and
from the sweeper port (sweep read, link write). Writes go through a two-entry
write buffer that drains into free port cycles. The two macros are scheduled
separately, so a link write uses only the state macro.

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
     - Counts added, last seen replaced, flags ORed. Dropped and counted when
       the state is free.
   * - New flow
     - write
     - read, write
     - Record started, state active, link kept. Dropped and counted when the
       state is already active. Otherwise the insertion register is loaded.
   * - Close
     - read
     - read, write
     - State written free. Record and state go to the export gather.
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
write and an update to one state word keep both changes. Each read compares
its row with the merge stage and the write buffer and takes the newest data.

A macro port serves one access per cycle, in this order of priority:

1. A full write buffer drains first, so a chain that stays in one bank slows
   the sweep instead of losing a write.
2. The bank queue gets one read, and later its write, at least once in any
   eight cycles ahead of the sweeper port. A run of sweeps in one bank then
   slows updates to that bank to one in eight cycles at worst, instead of
   stopping them for hundreds of cycles (second review case 2).
3. The sweeper port.
4. The bank queue.
5. A write buffer that is not full.

A new flow issues from the bank queue only when the insertion register of the
bank is free. The pipeline does not wait for the wheel, so the sweeper port
stays open while insertions are backed up, and no insertion is lost (second
review case 1). The entries behind a waiting new flow wait with it.

A close result is handed to the export gather. The bank stalls its pipeline
for the few cycles in which the gather is busy with another bank. The gather
always has room, because the sweeper reserved an export slot before it
released the flow.

Wheel
=====

The wheel has 256 slots. A time *t* falls in slot ``(t >> TICK_SHIFT) mod
256``, where ``TICK_SHIFT`` is a register, so a tick is a power of two of the
timestamp unit. Slot starts and insertions are executed from one ordered
command queue, one at a time per slot, so a slot start cannot fall between the
head read and the write of an insertion.

An insertion prepends. The wheel reads the head of the slot, writes the new
handle as head, writes the tail too when the chain was empty, and sends a link
write (the new link is the old head) to the bank of the flow through its
sweeper port. A last-insert register holds the slot and head of the latest
insertion, so a run of insertions into one slot skips the read and costs one
write each. The register is cleared at each slot start, because a cleared
slot would otherwise link a reused handle to itself.

The target of an insertion is computed when its head read issues. It lies one
to 255 slots ahead of the current slot of the sweeper, counted from the
position of the sweeper and not from ``time_now``. A sweeper that runs late
then cannot have a flow inserted behind it or into the slot it is starting.

A new flow is inserted only after its bank has executed the new-flow
operation, and its link write travels the same sweeper port as any later
sweep read of the flow. A sweep read therefore cannot see a state before the
record exists, or a link before it is written. New flows share the wheel with
reinsertions. With the sweeper at full rate, new flows are inserted at about
one per two cycles and wait in a short queue, which stalls ingress when full.

Sweeper
=======

While ``CONTROL`` bit 0 is set, the sweeper follows the slot of ``time_now``.
At each slot start it reads the head and tail of its slot, clears both, and
walks the chain by links until it has handled the tail. Each step is a sweep
read. The link returns into the next-handle register, and the next sweep read
leaves on the following cycle, so a walk takes two cycles a flow. The link of
a flow cannot change while its chain is walked, because an insertion writes
only the link of the inserted flow.

Ages are taken in 32-bit modular arithmetic, ``idle age = time_now -
last_seen`` and ``active age = time_now - first_seen``. An age with bit 31 set
comes from a packet timestamp slightly ahead of ``time_now`` and counts as
zero in both tests (second review case 6). A flow has expired when any of
these holds:

* the idle age reaches the idle timeout of its profile, or the FIN-or-RST idle
  timeout once either flag has been seen,
* the active age reaches the active timeout of its profile,
* the count-limit bit of its state is set.

When several hold, the reason is chosen in the order count limit, then idle
(or FIN-or-RST idle), then active. An expired flow is released and exported.
Any other flow is reinserted at the slot of its earliest deadline, computed
with the clamped ages. The distance in slots is at least one and is limited
by three caps:

* the FIN-or-RST idle timeout while the flow has seen neither flag, so that a
  FIN or RST arriving later still shortens its life,
* ``REVISIT_LIMIT`` slots,
* 255 slots.

The same caps apply to the first insertion of a new flow. No flow is
exported before its deadline, because each decision is taken on real ages.
While the sweeper keeps pace, a flow is exported within one tick of its
deadline, plus the walk of its slot.

Time limits
-----------

Three rules keep the modular arithmetic and the counters sound. The block does
not check them, and you must keep them when you program the registers. *L* is
the longest time that the sweeper runs behind ``time_now``. It stays within
one tick while the walk of a slot fits in a tick and the release and export
ports are taken at rate. A walk takes at most 4,096 cycles (2,048 flows at two
cycles), or 6,144 cycles when a whole chain sits in one bank.

1. ``TICK_SHIFT`` is at most 24. A 32-bit time then wraps after a whole number
   of wheel turns (2^32 / 2^24 = 256 slots), so the slot sequence stays
   continuous across the wrap.
2. Real ages stay below 2^31. A flow passed its previous visit with ages below
   its timeouts, so at the next visit an age is below the timeout plus the
   revisit span. For each profile in use, the largest of its three timeouts,
   plus ``REVISIT_LIMIT << TICK_SHIFT``, plus *L*, must stay below 2^31
   timestamp units.
3. Counters are visited before they wrap. From the count-limit mark to a wrap
   a flow needs at least 2^23 more packets (or 2^39 bytes at most 65,535 a
   packet), which at one update per cycle is 2^23 cycles, 9.32 ms. The span
   ``REVISIT_LIMIT << TICK_SHIFT`` timestamp units, plus *L*, plus the
   longest wait for ``rel_ready``, must stay below 9.32 ms.

The timestamp unit is set by the system that drives ``time_now``. With 1 ns
units the reset values (255 x 1,024 units, 261 us) meet the third rule with a
wide margin. With 1 us units you must keep ``REVISIT_LIMIT << TICK_SHIFT``
below about 9,000.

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

Before it raises ``rel_valid`` the sweeper reserves one of the 64 export slots
and one token place, so a close does not wait for space. The release port holds
at most one handle waiting behind the one on the port, and loads the next
handle only in the cycle after a transfer, so each handle is offered once. A
release always precedes its record on the stream. The slot is returned when
beat 1 of the record leaves.

At one record per two cycles the two export macros run at full bandwidth,
each taking one write and one read per record. An empty queue is bypassed,
so a record can leave without waiting for a macro read.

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
     - Each bank sees one update in eight, a quarter of its port.
   * - Sweep
     - one flow per two cycles
     - Two-cycle link loop, sweeper ahead of the queue at the banks.
   * - Export
     - one record per two cycles
     - Stream rate, queue bypass.
   * - Latency
     - at most 7 cycles, acceptance to stored record
     - Six cycles by construction.

The bench reports ``update_rate_pct`` and ``sweep_rate_pct`` from the run
``+test=workload``. The first is 100 times the accepted updates over the
cycles of a window in which ``upd_valid`` is held high. The second is 200
times ``FLOWS_SWEPT`` over ``WALK_CYCLES`` in the same window. The goals are
100 and 99. In the workload the state macro ports are about 44% busy and the
record macro ports about 38%.

Two skewed cases are slower by design. With all updates going to one bank and
to distinct flows, the bank completes one read-modify-write per two cycles, so
the sustained rate is about 50%. A burst is taken at full rate until the queue
credits and the skid FIFO are used up. With a whole chain in one bank, a
swept flow costs up to three state macro accesses and the sweep slows to
about one flow per three cycles, paced by the write buffer. The bench measures
both cases, and their figures go into the results of the verification plan.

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
``rel_valid`` also stay low for the 256 cycles of initialization. The
synchronized fabric reset holds ``ahb_hreadyout`` low in the same way (second
review case 3).

Only register traffic crosses between the domains. A fabric access to a core
register raises a request level that a ``sync_bit`` brings into the core
domain, and the core answers with an acknowledge level (four-phase). Address,
write data and direction are held from request to acknowledge in registers
without reset, and so is the read data of the core. Neither reset can then
change them while the other side samples them. Only the request and acknowledge
levels are reset. A third ``sync_bit`` carries the core reset status into the
fabric domain. An access in flight when either reset asserts takes effect at
most once, and its response is given in the interface specification.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.5 times as tall as it is wide, with the long
sides west and east. Utilization is the standard-cell area of the
scan-inserted netlist, without padding, taps, fill and tree or repair
buffers, plus the macro area, over the core area. It starts at 52%. The core
fills the die, and die width and height are multiples of 0.256 um (four M6 or
M7 tracks), so the reserved-track pattern continues across neighbouring
slices.

========================  =====  ================  ==============
Macro                     Count  Size (um)         Area (um2)
========================  =====  ================  ==============
``fakeram7_256x256``      8      33.25 x 84.0      22,344.0
``fakeram7_256x32``       10     8.36 x 42.0       3,511.2
``fakeram7_64x256``       2      33.25 x 46.8      3,112.2
Total                     20                       28,967.4
========================  =====  ================  ==============

With the planned 8,000 um2 of cells, the core is (28,967 + 8,000) / 0.52 =
71,091 um2, which gives a width of 217.7 um and a height of 326.6 um. Rounded
up to the track grid the die is 217.856 by 326.656 um at 51.9%. Each
further 1,000 um2 of cells adds about 2.9 um of width and 4.4 um of height.

The cell estimate is likely to grow. About 22,800 flops are expected (24
chains of about 950), and an ``SDFHx1`` takes 0.3645 um2, so the flops alone
take about 8,300 um2. At 12,000 um2 of cells the die would be 229.376 by
343.808 um. The first synthesis fixes the figure, and the outline is frozen at
RTL freeze as |TBD-outline|.

Regions
-------

The regions below are given for the planned outline. They scale with it.

=============  ==============  ==============================================================
Region         y (um)          Contents
=============  ==============  ==============================================================
South row      0 to 84         banks 0 to 3
Spine          84 to 205       ingress and release at the west end, bank queues, wheel and
                               sweeper at the centre, export at the east end
North row      205 to 289      banks 4 to 7
North band     289 to 327      AHB slave, fabric half of the handshake, ``time_now`` pin
                               registers, clock entry
=============  ==============  ==============================================================

Each row holds four record macros whose pins, all on one vertical M4 edge,
face a vertical channel. From west to east a row holds the record of the
first bank (pins east), channel A, the second record (pins west), the third
record (pins east), channel B and the fourth record (pins west). The outer
macros are flush with the west and east edges, so each channel is (W - 4 x
33.25) / 2 wide, 42.4 um at the planned width. In N orientation the read data
pins lie in the lower 37 um of the edge, the write data above them, and the
address, enables and clock at the top. The north row uses N and MY and the
south row MX and R180, so read data always faces the spine. Nothing is rotated
by 90 degrees, because the pins are on horizontal M4.

Each channel holds the two bank engines that face it. On its centre line one
8.36 um column holds the two state macros of the channel stacked, 84 um in
all, each facing the engine it serves. That leaves 34 um of M1 to M4 open
across the channel for the queue, sweeper and close buses (about 1,300 wires)
and for the read-to-write loops that climb 40 um along each record pin edge.
The vertical layers there (M3, M5 and the free three quarters of M7) give
about 56 wires a micron, so the buses take about 70% of the mouth.

The data flow needs no 256-bit bus over a macro. Updates travel east along the
spine and turn into the channels. Close records leave the channel mouths and
travel east to the export queue. The two export macros stand at the east end
of the spine with their pins facing west, and only the 256-bit output crosses
them, on M6, to the pin registers in a strip along the east edge. The two
wheel macros face the sweeper at the spine centre.

The bank engines are the densest logic. One engine holds roughly 1,500 flops
(merge and write registers, a two-entry write buffer of 288-bit words, the
close register) in a channel half of 17 by 84 um, which with its logic puts it
near 70% local density before hold buffers. Leave room at the macro inputs for
hold buffers, because the macros need about 50 ps of hold at all corners
(about five buffers an input). If the first placement shows the channel halves
overfull, widen the outline before it is frozen. Each micron of die width
widens both channels by half a micron.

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
after a transfer and a registered ready would repeat the last handle or beat.
Where the output registers sit behind a clock gate, the enable is checked
against the earlier clock at the gate, so the gated branch delay comes off the
budget. The ``exp_tready`` tree has 636 ps for that, and ``rel_ready`` with 13
loads stays well inside 330 ps.

Clock tree
==========

The core clock enters at the middle of the north edge. Its trunk runs on M7
to the spine and branches on M6 and M7 to each channel and to the spine and
north band regions. All levels from the root down to the last buffer above
the leaf clusters are routed on M6 and M7 only. Macro clock pins hang on the
leaf level of the register tree, not on a separate macro tree, to keep their
arrival with the flops that feed them.

The targets are a skew of at most 80 ps and an insertion delay of at most 350
ps. The longest route from the root, to the south end of a south channel, is
about 380 um. With trunk wires on M6 and M7 and large buffers the
insertion is estimated at about 315 ps, which leaves 35 ps of margin. The
fabric clock has a separate small tree in the north band.

Power grid and IR drop
======================

The supplies are VDD and VSS. Rails are on M1 and M2, straps on M5, also over
the macros where they join the M4 macro pins, and the mesh on M8 and M9. M6
and M7 carry only via stacks or one-track straps placed between reserved
tracks.

Sign-off feeds each rail at the chip bumps over the slice. They are taken as
a 50 um array for each rail, with the two rails interleaved, and each bump is
modelled as the points on the M9 straps under its 16 um pad. That is neither
every strap end, which flatters the figure, nor one point per bump, which no
pad is.

The limit is 2.5% of the supply per rail, 15.75 mV at the slow corner (0.63
V). The SRAM powers used for the analysis are 6 mW (256x256), 1.5 mW (256x32)
and 3 mW (64x256), 69 mW in all. The hot spot is the back-to-back pair of
record macros in each row, 12 mW over 66.5 by 84 um, which is 2.15 W/mm2 from
the SRAMs alone. The drop recorded for the kit with pad-footprint feeds on a
50 um array is 1.3% at 1.6 W/mm2. Scaled to 2.15 W/mm2 this gives 1.75%, and
the local drop of the logic below the mesh adds about 0.2%, so about 2.0% is
expected against 2.5%. One source point per bump would give 3.6% and fail. The
M8 and M9 mesh is sized for the hot spot, with M9 widened under the pads. The
drop is derived again from the drawn grid.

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

Padding adds two sites (8%) to each scan flop, which pushes the real density
of the flop-heavy channels well above the starting figure.

Test
====

Full scan replaces all flops except the reset synchronizers with an ``SDFH``
cell after the floorplan, and chains are stitched by location after global
placement. A chain holds at most 1,000 flops, keeps to one clock domain and
does not end on the first stage of a synchronizer. The block has
|TBD-scan-chains| chains, about one per 950 flops. Clock gates are ``ICG``
cells whose test enable is ``scan_en``. The scan ports are declared in the
RTL, and scan outputs are held low outside test mode.

Modelled protocol
=================

The protocol between updates, releases and closes, the bank pipeline and the
wheel commands are model-checked before their RTL is written. The models hold
the block to these properties:

* A handle is owned either by the classifier or by exactly one live flow, and
  a released handle is offered once.
* An exported record counts all updates accepted at or before its release and
  none after.
* A release precedes its record, and a close follows all earlier updates to
  its bank.
* No state of the bank pipeline, wheel queue, insertion register and sweeper
  port can stall for good.

Findings of the model runs and the choices their writer had to make are added
to this section.

.. |TBD-skid-depth| replace:: [TBD-skid-depth]
.. |TBD-landing-entries| replace:: [TBD-landing-entries]
.. |TBD-outline| replace:: [TBD-outline: die width by height]
.. |TBD-scan-chains| replace:: [TBD-scan-chains]
