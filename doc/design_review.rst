=========================
Bowfin-FEX design review
=========================

Before design work, the plan of the block was reviewed by reviewers who had no
part in it and worked only from the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults they could show with a failing case. The plan was then fixed. A
second review of the fixed design found six more cases, listed as S1 to S6
and called second review cases 1 to 6 in the other documents. Severity is
high where data, a handle or an access can be lost or the block can hang, and
medium where only rate or margin suffers.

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
     - Bench run with ``rel_ready`` and ``exp_tready`` held high for long runs
       and toggled every cycle, checking each handle and beat once. Sign-off
       timing of the two enable paths.
   * - R2
     - Updates only OR the flags, and a chain that only prepends cannot move a
       flow. A flow filed 60 s ahead that sees FIN at 5 s is exported 54 s
       late, and the slice sustains about 31 new connections a second
       instead of 340.
     - high
     - A flow that has seen neither FIN nor RST is never reinserted further
       ahead than its FIN-or-RST idle timeout.
     - Bench case with an idle timeout of 60 ticks and a FIN idle timeout of
       1 tick, FIN at tick 5, export expected at tick 6 or 7.
   * - R3
     - With a chain wholly in one bank and an odd read-to-link-write latency,
       sweep reads and link-write reads take all state macro cycles. The
       write buffer fills and a link write is lost.
     - medium
     - A full write buffer takes the next port cycle ahead of the sweeper
       port.
     - Bench case with a chain of 64 or more flows in bank 0, all reinserted,
       each swept again at its next slot. The measured sweep rate is stated in
       the results.
   * - R4
     - A late sweeper starts slot S+1 between the head read and the write of
       an insertion, so the flow is erased or the slot is left without a
       tail. A last-insert register that still names a cleared slot links a
       reused handle to itself, and the walk does not end.
     - high
     - One ordered wheel command queue for slot starts and insertions, the
       target computed when the head read issues, and the last-insert
       register cleared at each slot start.
     - Model of the wheel commands. Bench case with the sweeper forced late
       (tick shorter than the walk) and a reused handle inserted into the same
       slot 256 ticks later.
   * - R5
     - At one update per cycle the 24-bit packet count wraps in 18.6 ms,
       inside any realistic active timeout, and the export undercounts.
     - high
     - A count-limit bit set at 2^23 packets or 2^39 bytes, export with
       reason count limit, and ``REVISIT_LIMIT`` bounding the time between
       visits.
     - Long simulation of a flow merged past 2^23 packets with a short
       revisit limit, export expected with reason count limit and exact
       counts. It needs 2^23 accepted updates and runs outside the bench.
   * - R6
     - After a release at *T*, a stale update U of the old flow queues behind
       the close token, and the new flow N for the same handle merges into
       U. N is then dropped, losing the handle, or counted with the old packet.
     - high
     - A new flow never merges.
     - Bench case with release, stale update and new flow on one handle back
       to back while the bank is busy. Model of the queue.
   * - R7
     - A core reset alone leaves ``upd_ready``, ``rel_valid`` and
       ``exp_tvalid`` high until the first edge in reset, so an update is
       taken and lost and a record is cut after beat 0. After initialization
       all flows are gone while the classifier still holds its handles.
     - high
     - The synchronized core reset gates the three outputs. The classifier
       handle pool and the packetizer are reset with the core domain, and
       ``STATUS`` bit 1 records each core reset.
     - Bench runs with the core reset asserted alone in mid-traffic at
       several phases, checking that no handshake output is high in reset,
       and an update offered in the first cycle after initialization.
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
     - Bench runs with each reset asserted alone during an AHB write and a
       read of a core register, checking at most one effect and the specified
       response.
   * - R9
     - One source point per 50 um bump over a back-to-back pair of record
       macros (2.15 W/mm2 from the SRAMs alone) scales the recorded 2.7% at
       1.6 W/mm2 to about 3.6%, above the 2.5% limit.
     - high
     - Each bump is modelled as the points on the M9 straps under its 16 um
       pad, and M9 is widened under the pads. The drop is derived for the hot
       spot at about 2.0%.
     - Sign-off power and IR run on the first routed layout, with the feed
       points stated in the sign-off configuration and the integration notes.
   * - R10
     - Two state macros side by side at the spine end leave two 12.6 um slots
       for about 1,270 wires and the hold buffers of 616 macro inputs, close
       to 90% of the vertical capacity. The orientation rule was also
       reversed for the south row.
     - medium
     - The two state macros of a channel are stacked in one column on its
       centre line. The north row uses N and MY and the south row MX and R180,
       so read data faces the spine.
     - Global-route congestion map of the first placement, with the channel
       mouths called out in its run record.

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
     - Bench case (second review case 1)
   * - S2
     - Sweeping a run of flows in one bank takes all port cycles ahead of
       the bank queue, and updates to that bank stop for hundreds of cycles.
     - medium
     - Each bank queue gets one read and its write at least once in any
       eight cycles ahead of the sweeper port. A full write buffer still goes
       first.
     - Bench case (second review case 2)
   * - S3
     - An AHB access in the tail of the fabric reset, after the pin has risen
       but before the synchronizer releases, is answered OKAY and lost.
     - high
     - ``ahb_hreadyout`` is low while the synchronized fabric reset is
       asserted, and the interconnect holds the address phase until it rises,
       as the integration notes require.
     - Bench case (second review case 3)
   * - S4
     - Ordinary updates merged into a new-flow entry are lost with it when
       the new flow is rejected as a duplicate, so the record depends on bank
       timing.
     - high
     - An update never merges into a new-flow entry.
     - Bench case (second review case 4)
   * - S5
     - The credit loop from dispatch to the queue and back is longer than a
       small queue, so back-to-back updates to one handle cannot merge at full
       rate with ``BANK_QUEUE_DEPTH`` near 2.
     - medium
     - Landing entries for the credit round trip are added beyond
       ``BANK_QUEUE_DEPTH`` and counted in the credits.
     - Bench case (second review case 5)
   * - S6
     - A packet timestamp slightly ahead of ``time_now`` gives a modular age
       of 0xFFFFFFFF, and a live flow is expired at once.
     - high
     - An age with bit 31 set counts as zero in both timeout tests. Timeouts
       and the revisit span are limited so that real ages stay below 2^31.
     - Bench case (second review case 6)

The first review also checked the following and found them sound: the update
latency (six cycles against seven), the one-cycle forward and add (about 620
ps), the two-cycle sweep loop (legs of about 265 to 590 ps), close-token
ordering at the release cycle, link writes against sweep reads on one port,
the bank port loads of the workload (state macro 44%, record macro 38%), the
export queue bandwidth with its bypass, the outline (218 by 327 um at 52%),
the pin counts per edge, the west and east port budgets, and the clock
insertion (about 315 ps estimated, with little margin).

Later findings
==============

Later findings are added here with the same columns. A change to the
architecture is reviewed the same way before it is made. None is open.
