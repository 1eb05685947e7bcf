=========================
Bowfin-FEX design review
=========================

Before design work, the plan of the block was reviewed by reviewers who had no
part in it and worked only from the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults they could show with a failing case. The plan was then fixed. A
second review of the fixed design found six more cases, S1 to S6. Later work
found S7 to S11 in bench runs, the protocol models and the project checks, the
power grid review G1 to G7, the review of release 1.1 E1 to E5, and the
review of the 1 GHz speed grade V1 to V3 and W1 to W6, and the reviews of the
compact derivative C1 to C5 and R1 to R12.
The other documents cite each row by its ID. Severity is high where data, a
handle or an access can be lost, the block can hang or the block cannot be
handed off, and medium where only rate, margin, a counter or the verification
flow suffers.

Each row names the runs that cover it. Bench runs are the runs of the
top-level testbench (``+test=NAME``). ``make model`` and ``make model-faults``
run the protocol models, and the ``make check-*`` targets are the project
checks described in the verification plan.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``rel_ready`` captured in a pin flop, ``rel_valid`` and
       ``rel_handle`` cannot drop in the cycle after a transfer. Handle 5,
       taken at edge k+1, is offered again at k+2, so the classifier owns it
       twice and two close tokens meet one export slot. ``exp_tready`` and the
       stream beats fail the same way.
     - high
     - ``rel_ready`` and ``exp_tready`` drive the load enables of their port
       output registers directly.
     - ``+test=release`` (both readies held high, toggled every cycle and
       mixed, each handle and beat checked once). ``make model-faults``
       (``protocol_release_repeats``). Timing of the two enable paths in
       sign-off.
   * - R2
     - Updates only OR the flags, and a chain that only prepends cannot move a
       flow. A flow filed 60 s ahead that sees FIN at 5 s is exported 54 s
       late, and the slice sustains about 31 new connections a second
       instead of 340.
     - high
     - A flow that has seen neither FIN nor RST is never reinserted further
       ahead than its FIN-or-RST idle timeout.
     - ``+test=profiles`` (idle timeout 60 ticks, FIN-or-RST idle timeout 1
       tick, FIN on one flow and RST on another at tick 5, release expected
       in tick 6 or 7).
   * - R3
     - With a chain wholly in one bank and an odd read-to-link-write latency,
       sweep reads and link-write reads take all state macro cycles. The
       write buffer fills and a link write is lost.
     - medium
     - A full write buffer takes the next port cycle ahead of the sweeper
       port.
     - ``+test=wheel`` (a 64-flow chain in bank 0, every flow reinserted and
       swept again at its next slot, sweep rate reported). ``make
       model-faults`` (``bank_sweeper_first``).
   * - R4
     - A late sweeper starts slot S+1 between the head read and the write of
       an insertion, so the flow is erased or the slot is left without a
       tail. A last-insert register that still names a cleared slot links a
       reused handle to itself, and the walk does not end.
     - high
     - One ordered wheel command queue for slot starts and insertions, with
       the target counted from the latest slot start ahead of the command.
       The last-insert register became a four-entry head cache, cleared at
       every slot start.
     - ``+test=wheel`` (sweeper late across the 32-bit time wrap, a handle
       reused into the same slot a wheel turn later). ``make model``
       (slot starts and insertions from one queue, two slots, head cache not
       modelled).
   * - R5
     - At one update per cycle the 24-bit packet count wraps in 18.6 ms,
       inside any realistic active timeout, and the export undercounts.
     - high
     - A count-limit bit set at 2^23 packets or 2^39 bytes, export with
       reason count limit, and ``REVISIT_LIMIT`` bounding the time between
       visits. Its reset value of 8 keeps 8 x 1,024 us = 8.19 ms below the
       2^23-cycle margin of 9.32 ms.
     - ``+test=count_limit``, a long run outside the bench budget (2^23
       updates, about 8.4 million cycles), run by ``make
       bench-count-limit``. Passed in run count-limit-c7567aa.
   * - R6
     - After a release at *T*, a stale update U of the old flow queues behind
       the close token, and the new flow N for the same handle merges into
       U. N is then dropped, losing the handle, or counted with the old packet.
     - high
     - A new flow never merges.
     - ``+test=reuse`` (release, stale update and new flow on one handle
       back to back while the bank is busy). ``make model-faults``
       (``protocol_new_flow_merges``).
   * - R7
     - A core reset alone leaves ``upd_ready``, ``rel_valid`` and
       ``exp_tvalid`` high until the first edge in reset, so an update is
       taken and lost and a record is cut after beat 0. After initialization
       all flows are gone while the classifier still holds its handles.
     - high
     - The synchronized core reset gates the three outputs. The classifier
       handle pool and the packetizer are reset with the core domain, and
       ``STATUS`` bit 1 records each core reset.
     - ``+test=core_reset`` (reset at several phases of traffic, between the
       beats of a record, during a release offer and during initialization,
       with an update waiting at the port as initialization ends).
       ``make check-reset-x``.
   * - R8
     - A fabric reset half a cycle after a write request clears address and
       data while the core still samples the request, so register 0 is
       written with 0. A core reset just after an acknowledge clears the read
       data, and the fabric returns 0 with OKAY.
     - high
     - Address, data, direction and the core read data are held in registers
       without reset. Only the request and acknowledge levels reset. A read
       returns ERROR unless the acknowledge came with the core reset status
       clear throughout.
     - ``+test=core_reset`` and ``+test=fabric_reset`` (each reset alone at
       several points of a write and a read of a core register).
   * - R9
     - One source point per 50 um bump over a back-to-back pair of record
       macros (2.15 W/mm2 from the SRAMs alone) scales the recorded 2.7% at
       1.6 W/mm2 to about 3.6%, above the 2.5% limit.
     - high
     - Each bump is modelled as the points on the M9 straps under its 16 um
       pad, and M9 is widened under the pads. The drop is derived for the hot
       spot at about 2.0%.
     - Sign-off power and IR run on the routed layout, with the feed points
       in the sign-off configuration and the integration notes. Not run.
   * - R10
     - Two state macros side by side at the spine end leave two 12.6 um slots
       for about 1,270 wires and the hold buffers of 616 macro inputs, close
       to 90% of the vertical capacity. The orientation rule was also
       reversed for the south row.
     - medium
     - The two state macros of a channel are stacked in one column on its
       centre line. The north row uses N and MY and the south row MX and R180,
       so read data faces the spine.
     - Global routing of the first placed design, run record Channel mouths
       and the first routed pass.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The wheel insertion queue is full and a bank executes a second new
       flow while its insertion register still waits. Stalling the bank
       pipeline blocks the sweeper port that the wheel needs to drain, and
       the block hangs. Overwriting the register loses the insertion, and the
       flow drops off the wheel.
     - high
     - A bank queue issues a new flow only when the insertion register of the
       bank is free. The pipeline stays open to the sweeper port.
     - ``+test=wheel`` (a burst of new flows in one bank while insertions
       back up). ``make model-faults`` (``protocol_insertion_stall``).
   * - S2
     - Sweeping a run of flows in one bank takes all port cycles ahead of
       the bank queue, and updates to that bank stop for hundreds of cycles.
     - medium
     - The queue head is due after seven cycles passed over and then goes
       ahead of the sweeper port. Only a full write buffer goes first, so the
       head waits at most nine cycles.
     - ``+test=skewed`` (a 256-flow chain in bank 0 walked under spread
       updates). ``make model`` (``bank_rate``). ``make model-faults``
       (``bank_no_guarantee``, ``bank_wait_limit_tight``).
   * - S3
     - An AHB access in the tail of the fabric reset, after the pin has risen
       but before the synchronizer releases, is answered OKAY and lost.
     - high
     - Release 1.0: ``ahb_hreadyout`` is low while the synchronized fabric
       reset is asserted and one cycle after, and the interconnect holds the
       address phase until it rises. Release 1.1: an address phase in the
       reset's last cycles is answered with a two-cycle ERROR and has no
       effect (E1, E2).
     - ``+test=fabric_reset`` (a write at each of the first four edges after
       the pin rises) and ``+test=fabric_release``.
   * - S4
     - Ordinary updates merged into a new-flow entry are lost with it when
       the new flow is rejected as a duplicate, so the record depends on bank
       timing.
     - high
     - An update never merges into a new-flow entry.
     - ``+test=reuse`` (duplicate new flow then update on one handle while
       bank 0 is busy). ``make model-faults``
       (``protocol_update_into_new_flow``).
   * - S5
     - The credit loop from dispatch to the queue and back is longer than a
       small queue, so back-to-back updates to one handle cannot merge at full
       rate with ``BANK_QUEUE_DEPTH`` near 2.
     - medium
     - Three landing entries for the credit round trip are added beyond
       ``BANK_QUEUE_DEPTH`` and counted in the credits.
     - ``+test=merges`` (back-to-back updates to one flow at the delivered
       depth of 2). ``make model`` (``bank_rate``). ``make model-faults``
       (``bank_no_landing``, ``bank_landing_tight``).
   * - S6
     - A packet timestamp slightly ahead of ``time_now`` gives a modular age
       of 0xFFFFFFFF, and a live flow is expired at once.
     - high
     - An age with bit 31 set counts as zero in both timeout tests. Timeouts
       and the revisit span are limited so that real ages stay below 2^31.
     - ``+test=profiles`` (a flow swept while its last seen is ahead of
       ``time_now``).

The first review also checked the following and found them sound: the update
latency (six cycles against seven), the one-cycle forward and add (about 620
ps), the two-cycle sweep loop (legs of about 265 to 590 ps), close-token
ordering at the release cycle, link writes against sweep reads on one port,
the bank port loads of the workload (state macro 44%, record macro 38%), the
export queue bandwidth with its bypass, the planned outline (218 by 327 um at
52%, since fixed at 236.032 by 354.048 um from the frozen netlist),
the pin counts per edge, the west and east port budgets, and the clock
insertion (about 315 ps estimated, with little margin).

Later findings
==============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S7
     - Several stale updates to one handle merge into one queue entry, and
       the entry finds the state free. ``UPDATES_STALE`` rose by one instead
       of by the number of updates dropped.
     - medium
     - The bank reports a dropped update entry with its merged update count,
       and ``UPDATES_STALE`` adds it.
     - ``+test=merges``, ``+test=release`` and ``+test=reuse`` (stale
       updates behind a busy bank, counters compared with the reference
       model).
   * - S8
     - ``exp_tready`` loaded the export output registers through a clock
       gate. The gate enable is checked against the earlier clock at the
       gate, so the branch delay came off the 636 ps of the east budget.
     - medium
     - The ``exp_t*`` and ``rel_*`` output registers load through a
       multiplexer on their enable, with no clock gate.
     - ``+test=release`` (readies toggled every cycle). Timing of the two
       enable paths in the placed design and in sign-off.
   * - S9
     - A new flow of row 0 is read at E4 and waits in the write buffer. The
       close of row 0 is read behind it and has to wait at E5 for the export
       gather. The buffer entry drains during that wait, and the close then
       exports the record and state from before the new flow.
     - high
     - The write buffer must not drain while the merge stage waits. The RTL
       never lets it wait, because a close issues from the queue only when
       the close register of the bank is free.
     - ``make model`` (``bank_data``). ``make model-faults``
       (``bank_drain_in_stall``). ``+test=release`` (updates in the release
       cycle while closes from other banks take the gather).
   * - S10
     - The rule check of the first routed layout found 236 trunk wire
       pieces below M6 on 88 clock nets. 230 of them are on nets that feed
       clock gates, which were routed on M2 to M5.
     - high
     - One definition for the specification and the rule check: a clock net
       is a trunk net when a buffer or inverter of the tree lies below it,
       through clock gates too. The router gives its clock layer range only
       to nets that touch no register or clock gate clock pin, so the flow
       traces the trunk nets before global routing and holds each to M6 and
       M7 by a per-net layer range.
     - ``make check-rules`` on the routed layout, and its failing case
       ``rules_gated`` (a trunk net through a clock gate on M4). Run record
       Clock trunks.
   * - S11
     - The testbench failed to build under the Verilator options of
       sign-off, with which its functions are not inlined, so sign-off could
       not run the bench.
     - medium
     - The bench was changed to build without inlined functions.
     - ``make ci`` (step ``ci-function``, sign-off on the lock, design,
       bench and mutants).

Power grid review
=================

The power grid was redesigned from a budget after the clean run dropped
5.27% at a state macro. Before it was laid out, the derivation, the grid
scripts and the feed points were given with the requirements to a reviewer
who had no part in them. Each case below was shown on the floorplan of the
first draft, and each fix is in the grid and in the specification (Power grid
and IR drop).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Four M9 straps per pad column were written as four stripes of one
       net, and the grid generator kept only two of them without a warning.
       Half the feed points lay over no M9, and the M9 term doubled to
       7.5 mV.
     - high
     - One stripe command per rail names the net once for each strap, which
       draws all four.
     - ``signoff run --only ir`` on the placed design. The floorplan DEF
       shows four straps under every pad.
   * - G2
     - The derivation took the state column at a bump as the worst case.
       The lowest VDD bump row is at y = 52 um and VDD has no column within
       43 um of either edge, so each edge strip below the last feed point
       draws 0.324 mA per um of height down one column: 17.2 mV on M9 alone
       with four straps.
     - high
     - Each VDD column gets two more 2 um straps on each side, and two more
       run along each edge. The derivation now takes the south corners as
       the worst case (8.6 mV on M9).
     - ``signoff run --only ir``; the worst drop and its place.
   * - G3
     - The edge record macros lie wholly outside the nearest VDD M9 strap,
       so each M8 strap over them carries 0.81 mA for up to 36 um, 3.9 mV
       against a 3.0 mV share.
     - medium
     - The edge straps of G2, and the M8 share derived at that case.
     - ``signoff run --only ir``.
   * - G4
     - M8 straps of 1.6 um stood 0.9 um apart, where the kit needs 1.0 um for
       that width (the grid generator warned).
     - high
     - M8 straps are 1.5 um wide, 1.0 um apart, at the same 5 um pitch.
     - ``signoff run --only drc`` on the routed layout.
   * - G5
     - The crossing vias were placed wherever two wires overlapped at all.
       65 cuts overlapped their metal by 8 nm at a strap end (a wheel macro
       and a state macro).
     - medium
     - A cut is placed only where the via's metal lies inside both wires.
     - ``signoff run --only drc``.
   * - G6
     - The macro straps put VDD on the groups where the core grid has VSS, so
       each rail had a 2 um gap beside every core strap of the other rail
       (7 VDD and 10 VSS M7 straps over one state macro).
     - low
     - The rails take the groups of the core straps.
     - Floorplan DEF.
   * - G7
     - One macro M5 strap at the edge of each west record macro overlaps the
       M4 pins by 22 nm, gets no cut and is removed as floating.
     - low
     - None. The strap carries no current, and the generator removes it.
     - Floorplan log (no via between M4 and M5, floating shape removed).

Release 1.1 review
==================

Release 1.1 changes what the register port does in and after a fabric reset.
The requirements, the old and new interface text and the RTL patch were given
to a reviewer who had no part in them. It worked the reset in every state of
the slave, address phases in each cycle around the release, back-to-back
transfers, the 15-cycle recovery count, a request cut by the reset, both
resets together, test mode and four-state start-up, and showed the cases
below. E1 is the fault that release 1.1 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - Release 1.0: an address phase that completes in the first cycle after
       the synchronized fabric reset releases, while another slave holds
       ``ahb_hready`` high, is not taken, and its data phase ends with
       ``ahb_hresp`` and ``ahb_hreadyout`` high in one cycle, where AHB-Lite
       asks for a two-cycle ERROR.
     - high
     - The slave holds ``ahb_hreadyout`` high in reset, takes every address
       phase from the first cycle after the release, and gives no ERROR after
       a reset with no transfer open.
     - ``+test=fabric_release`` (fails on release 1.0, run eco1-test-first).
   * - E2
     - The release 1.0 integration duty, an interconnect that holds a
       transfer through the reset and presents it once ``ahb_hreadyout``
       rises, now meets a slave whose ``ahb_hreadyout`` is high in reset. A
       CONTROL write presented as the pin rises completes in the reset's last
       cycles and is answered ERROR without effect, and a transfer held
       through the reset gets ERROR after ERROR.
     - high
     - The integration notes drop the duty and require the master to drive
       IDLE in reset and for three edges after the pin rises. An address phase
       in the reset's last cycles gets a two-cycle ERROR and has no effect.
       The bench master follows the new rule.
     - ``+test=fabric_reset`` (write at the first to fourth edge after the
       pin rises) and ``+test=fabric_release``.
   * - E3
     - A master released through its own two-flop synchronizer can leave reset
       one edge before the block when the block's first stage resolves late.
       Its first access then gets ERROR or OKAY at random.
     - medium
     - None in the RTL, because taking the access would need new registers
       for the address phase. The integration notes require a master
       synchronizer of at least three flops, or a repeat of a first access
       that ends with ERROR.
     - Integration notes (Fabric reset and the interconnect). No bench run,
       because simulation has no late resolution.
   * - E4
     - When the pin falls in the first cycle of an ERROR response, the second
       ERROR cycle follows in reset with ``ahb_hresp`` high, where the new
       text promised ``ahb_hresp`` low from the first edge.
     - low
     - The text now says that an ERROR under way ends with its second cycle
       and that ``ahb_hreadyout`` is high from the second edge after the pin
       falls. AHB-Lite asks only for ``ahb_hreadyout`` high in reset.
     - ``+test=fabric_release`` (reset in either cycle of an ERROR).
   * - E5
     - The integration notes, the specification's reset paragraph, review S3
       and the verification plan still described release 1.0.
     - medium
     - Each document now describes release 1.1 and says where release 1.0
       differed.
     - Reading of the documents.

The reviewer also worked these cases and found them sound: a fabric reset in
every other state of the slave (a cut write took effect at most once),
address phases in the reset's last cycles and in the first three cycles after
the release for every kind of access, back-to-back transfers around the
release, IDLE transfers, the 15-cycle recovery count after a cut request, both
resets together, test mode, and four-state start-up of the synthesized slave.

1 GHz speed grade
=================

The speed grade was reviewed twice. Before it was specified, the plan of the
grade and its locked limits were worked against the 1.000 ns period (V1 to
V3). The grade's section of the specification was then given, with the
requirements and the timing of release 1.1 at 1.000 ns (run measure-1g), to a
reviewer who had no part in them. It worked the budgets, the rules stated in
time, the clock tree, the edges, utilization, IR and the closure plan, and
showed W1 to W6.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - A counter must be visited within 2^23 cycles of its count-limit mark,
       8.39 ms at 1 GHz. At the reset values (``REVISIT_LIMIT`` 8,
       ``TICK_SHIFT`` 10) the span is 8.19 ms, which leaves 0.2 ms for
       sweeper lateness and the release wait. A flow at one update per cycle
       with the sweeper one tick late is next visited after 17,604,608
       packets, and its 24-bit count wraps.
     - high
     - The specification states the rule in cycles. For the 1 GHz part,
       software writes ``REVISIT_LIMIT`` 7 or less at ``TICK_SHIFT`` 10
       (7.17 ms) before it sets ``CONTROL`` bit 0. The reset value stays,
       because the released bench and model hold it.
     - ``make bench-count-limit-1g`` (run count-limit-1g, ``+period_ns=1.0``,
       ``REVISIT_LIMIT`` 2 at ``TICK_SHIFT`` 10). Integration notes, section
       1 GHz grade.
   * - V2
     - Release 1.1 stands at 51.95% utilization, 42 um2 under 52%. One more
       256-bit register stage or one site of upsizing on 8% of the cells
       exceeds it in the locked outline.
     - high
     - The grade reports its utilization, keeps the outline, and is held to
       legal padded placement, no global-route overflow and no detailed
       router markers.
     - ``make GRADE=1g check_floorplan`` and ``check-utilization`` in
       ``make GRADE=1g grade-checks``. Run 1g-m4-0 (no overflow, no marker).
   * - V3
     - With the core equal to the die, the first row's VSS rail is centred on
       the south edge. Insetting the core in the shared floorplan scripts
       would change release 1.0's final DEF.
     - low
     - The core area is a setting of the grade. Releases 1.0 and 1.1 keep
       their values.
     - ``make check-release-def`` and ``make check-release-def-eco1``. The
       grade's abstract check in ``make GRADE=1g views``, with every shape
       inside the outline and no fault listed.
   * - W1
     - The integration notes still gave the 900 MHz figures: 2^23 cycles as
       9.32 ms, a stall and sweeper lateness of about 1.1 ms together, the
       1.111 ns bounds and the 900 MHz SRAM powers. A system built to them
       at 1 GHz lets a 1.1 ms stall wrap a packet count silently.
     - high
     - The integration notes give the grade's clock, bounds, budgets, SRAM
       powers, edges and the software setting with the time it leaves for a
       stall.
     - Integration notes, section 1 GHz grade (reading of the document).
       V1's bench run.
   * - W2
     - The grade's text left out the 30 ps that the port registers may lie
       from the mean clock arrival, so it gave 150 and 220 ps at the west
       port where 128 and 193 ps remain. The west outputs had +0.1 ps in
       release 1.1 at 1.000 ns, and the grade's synthesis estimated -55 ps on
       the path from the core reset synchronizer to ``upd_ready`` and
       ``rel_valid``.
     - medium
     - The budgets are corrected in the specification. The path is closed in
       layout by the timing repair, without an exception, because a
       multicycle path there would need a proof that the locked bench cannot
       give.
     - West port paths in sign-off (``make signoff-1g``), at the slow and
       fast corners.
   * - W3
     - The closure plan expected synthesis at 1.000 ns to close the sweeper,
       wheel and bank queue classes, but the grade's synthesis still builds
       the deadline add as a ripple-carry chain, and placing the clock gate
       near its enable does not recover the 133 ps it loses to its level in
       the tree.
     - medium
     - The plan names the repair after the tree and at global routing, with
       SLVT cells, as the step that closes each class, and a stronger driver
       on the gate's enable.
     - The flow's slack at each stage and sign-off slack (run record 1 GHz
       grade, placement and global routing. ``make signoff-1g``).
   * - W4
     - The grid places its straps from the core edge and the tracks count
       from the die origin. With the core 0.270 um up, the horizontal M6
       straps lay across tracks 6 and 7 of every group, 3.4% less M6 for
       signals.
     - medium
     - The grid takes an M6 offset that keeps the straps on the middle track
       of their group, and the straps over the macros count their groups
       from the core straps.
     - Run 1g-m6-grid. ``check-rules`` on the grade's final layout (reserved
       tracks).
   * - W5
     - The grade's first global routing overflowed two edges, and the text
       set no bound in place of the 52% figure.
     - medium
     - The bound is legal padded placement, no overflow and no marker (V2).
       The overflow was traced to its cause and cleared by settings of the
       grade (run record 1 GHz grade, placement and global routing).
     - Run 1g-m4-0. The detailed routing step refuses to start on any
       overflow.
   * - W6
     - The 825 ps of a path into a macro leave out the hold buffers of the
       macro inputs, about 110 ps at the slow corner.
     - low
     - The specification gives the budget of about 715 ps after the hold
       buffers.
     - Macro write paths in sign-off (``make signoff-1g``).

The reviewer also worked these and found them sound: the inside budgets of
248, 525 and 415 ps, the macro read budget of about 705 ps, the crossing bound
of one core period in both modes, hold, which does not depend on the period,
the 15-cycle fabric wait (37.5 core cycles at 1 GHz), initialization and the
synchronizers counted in cycles, time-limit rules 1 and 2 in microseconds,
the clock tree of the grade's first run (skew 28.9 ps, insertion near 340
ps), the scaled SRAM powers and the IR estimate of about 1%, latency and
throughput in cycles, and the SLVT share of the grade's synthesis.

Compact derivative
==================

The compact derivative (release 3.0) was reviewed twice. Before it was
specified, its plan and draft limits were worked against the smaller die by a
reviewer who had only the requirements, the plan, the limits and the released
design's documents and run records (C1 to C5). Then the specification's
section Compact derivative, with the requirements and the trial's record, was
given to a reviewer who had no part in them; it also read the derivative's
first routed layout (run compact-second) and its sign-off (run
compact-record), and showed R1 to R12. The runs named below are recorded in
the run record Compact derivative layout.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - C1
     - With the core one row above the south edge, the 335.616 um die holds
       1,242 rows whose top rail ends 0.003 um past the north edge, with its
       M3 and M5 via stacks 0.011 and 0.017 um past it.
     - medium
     - The core ends on the 1,241st row, at 335.340 um, 0.276 um below the
       north edge (0.267 um above the top rail). Both insets are a setting of
       the derivative (``GRADE_CORE_AREA``).
     - ``make trial-abstract`` on runs trial-column and trial-outer. The
       abstract check in ``make GRADE=compact views`` on compact-fourth,
       every shape inside the outline and no fault listed.
   * - C2
     - A lock that bounds only the area and the aspect ratio accepts
       outlines off the 0.256 um grid, whose neighbour would start its
       reserved-track pattern two tracks off.
     - medium
     - The outline is fixed at 223.744 by 335.616 um, and the locked limits
       hold windows on the die area and width.
     - Sign-off goals of ``signoff/fex_compact.toml`` (run
       record-compact-2817a1a). ``make GRADE=compact check_floorplan``
       (0.256 um grid).
   * - C3
     - Settings added to scripts that release 2.0 also runs could change its
       layout while ``make signoff`` still passed, since only releases 1.0
       and 1.1 had their final DEF checksums checked.
     - medium
     - Release 2.0's checksum is committed and checked in its sign-off
       target, before any shared script changed.
     - ``make check-release-def-1g`` in ``make signoff-1g`` and ``make
       signoff``; seen to fail on an altered checksum. The rebuild after
       compact-third's script changes (run record Compact derivative layout,
       section Releases 1.0, 1.1 and 2.0).
   * - C4
     - The mouth forecast came from an older layout, and release 1.1's mouth
       load was never measured; the worst mouth could reach about 83%
       against a bar of about 85%.
     - medium
     - The mouths of release 1.1's routed database were measured with the
       trial's gcells and adjustments, and two arrangements were taken to
       global routing side by side before the first layout run.
     - Runs mouths-1.1, trial-column and trial-outer (run record Compact
       derivative, trial at global routing). Routed mouths of
       compact-second to compact-fourth, worst 77.2%.
   * - C5
     - Spares placed by logic area cannot reach 35 um where the local
       density is below about 41%, and the derivative's mean density is
       about 38.5%.
     - medium
     - Modules on a lattice by footprint over every logic region, with
       modules added where a site is out of reach; the check states its
       metric. The metric is the Manhattan distance that the requirements
       give, not a routed distance (R11).
     - ``make GRADE=compact check-spares`` (farthest site 33.94 um on
       compact-fourth) and ``check-spares-removed``, which shows the check
       failing on a copy without the module that leaves the largest hole.
   * - R1
     - Spare modules m008 and m009 lay inside the south channel mouths,
       which the specification keeps clear. The spare script kept clear of
       the 8 um soft blockages only, and the spare check did not test the
       mouths.
     - medium
     - The spare script keeps every module clear of the four 20 um mouth
       windows, found from the record macros, and the check reports each
       mouth and fails on a spare cell inside one.
     - ``check-spares`` on compact-fourth (0 cells in the mouths); the same
       check fails on compact-second's layout (30 cells of m008 and m009).
   * - R2
     - The grid script asks for two VDD M9 straps along the west edge, but in
       this die they land on the first VSS pad column's straps and the grid
       dropped them without a word. The specification and the script's
       comments still claimed two straps on each edge; the east edge has one,
       the repeat of a VDD column's side pair.
     - low
     - The grid lays the west-edge pair only where it keeps the M9 spacing to
       the first VSS pad column and says in its log when it doesn't. The
       specification and the integration notes give what each edge has. The
       drop stays within the limit without them.
     - The grid log of compact-third and compact-fourth. Sign-off IR drop of
       run record-compact-2817a1a.
   * - R3
     - The specification forecast the VDD drop falling from 12.6 to 9.5 mV
       and gave no VSS figure, while sign-off measured both rails higher than
       release 1.1's (VDD 0.94% against 0.89%, VSS 0.84% against 0.65%), and
       no IR map or worst place was recorded.
     - low
     - The specification gives the measured figures next to the estimate,
       says what the estimate leaves out, and shows the IR map.
     - Sign-off IR drop of run record-compact-2817a1a,
       ``runs/ir_map_compact.png``.
   * - R4
     - Hold at sign-off was +0.4 ps, against +6.5 ps for release 1.1, with
       no hold path recorded; sign-off read the worst hold 1.5 ps below the
       ECO's own timing.
     - medium
     - The derivative's ECO counts hold below 5 ps as missed and aims such
       ends 5 ps past it (``FEX_ECO_HOLD_MARGIN``).
     - ECO report of compact-fourth (+5.9 ps at FF). Sign-off hold of run
       record-compact-2817a1a. Worst hold paths in the run record.
   * - R5
     - The spare mix table of the specification had a wrong border and did
       not render.
     - low
     - Mended in commit 5101423.
     - Rendering of the specification with docutils (``python3 -m
       docutils``), no table error.
   * - R6
     - The pins are spread at a 0.528 um pitch packed from the south end of
       each spine edge; the east pins use 136.2 of the 143.6 um, leaving 7 um
       at the north end.
     - note
     - No change: the pin places are those of release 1.1's pin script on
       the derivative's edge. The integration notes give the pin positions.
     - Integration notes, section Compact derivative (reading of the
       document).
   * - R7
     - The trial's record described placed cells that its pictures do not
       show, contradicted its own density table, and weighed one overflowing
       edge differently for release 1.1 and for the relieving arrangement.
     - low
     - The record now says so, and that the trial showed the released
       arrangement meeting the bars, not being the better one. The routed
       runs bear the choice out.
     - Run record Compact derivative, trial at global routing, section What
       the record does not show.
   * - R8
     - No run record or runs-table row existed for the failed first layout
       run or the later ones, and the routed mouth loads (69.5% to 77.2%)
       were not recorded.
     - low
     - The run record Compact derivative layout and rows in the runs table.
     - ``runs/compact_layout.rst``, ``runs/README.rst``.
   * - R9
     - The byte-for-byte rebuild of releases 1.0, 1.1 and 2.0 after the
       shared script changes was run but not recorded.
     - low
     - Recorded, and repeated after the script changes of compact-third.
     - Run record Compact derivative layout, section Releases 1.0, 1.1 and
       2.0. The release DEF checks in ``make signoff``.
   * - R10
     - Utilization is held to two figures on two bases, 57.7% of the die in
       the floorplan check and 58.5% of the rows in the utilization check,
       and the specification gave only 58.5%.
     - note
     - The specification gives both, with their bases.
     - ``make GRADE=compact check_floorplan`` and ``check-utilization``.
   * - R11
     - The spare check measures Manhattan distance, not routed distance; only
       31 of the 54 modules of compact-second stood on the lattice, the rest
       filling gaps; the check's share was taken over all components, fill
       included; each tie-low net drives 31 pins.
     - note
     - The check states its metric and gives the share on three bases. The
       integration notes give the lattice, the gap modules and the tie nets.
       A routed distance is not measured (verification plan, known
       weaknesses).
     - ``check-spares`` output. Integration notes, section Compact derivative.
   * - R12
     - The specification gave 0.276 um above the top rail at the north edge;
       that is the room above the core edge, and 0.267 um remain above the
       rail.
     - note
     - Both figures are given.
     - Specification, section Compact derivative, Edges.
