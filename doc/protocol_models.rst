Protocol models
===============

Two Murphi models check the rules that keep every flow's record exact: the
messages between the classifier, ingress, bank queue, bank, wheel, sweeper,
release port and export, and the bank pipeline that reads and writes the record
and state macros. Both are written at the smallest size at which requests
collide, which is two handles in one bank and two wheel slots. They were
checked before the RTL of these units was written. The rules they settled are
listed at the end of this record, and the specification states them in its
sections Update pipeline and Bank engine.

Running the models
------------------

The models are in ``models/`` and are checked with Rumur (Debian package
``rumur``). You run them from the top of the checkout.

.. code-block:: sh

   apt-get install -y rumur
   make model          # the design, must pass
   make model-faults   # each removed fault, must give a counterexample

Each run copies its model into ``build/model/``, sets the constants of its
configuration, generates the verifier and compiles it with
``cc -O2 -mcx16 -pthread``. The verifier output, with the trace of any
counterexample, is written to ``build/model/NAME.log``. ``make model`` fails
when a property fails. ``make model-faults`` fails when a fault variant does
not give a counterexample. It uses one thread, so that every trace is a
shortest one and is the same on every run.

Message model
-------------

``models/protocol.m`` treats every unit as a process that takes one message
at a time. The classifier starts flows, sends updates, repeats a new flow for
a live handle (a duplicate), and sends one stale update after each release.
The ingress keeps acceptance order and dispatches into the bank queue, where
an update merges into the tail entry. The bank executes the queue head or the
sweeper port atomically. A new flow loads the bank's insertion register, the
wheel takes insertions and slot starts from one command queue, and an
insertion sends its link write through the bank's sweeper port. The sweeper
starts a slot, walks the chain by links, and expires or reinserts each flow.
An expired flow reserves an export slot and enters the release port. The
release handshake returns the handle to the classifier and puts the close
token into the ingress order. A close frees the state and queues a record.

Whether a flow expires is a free choice, so the model covers every order of
timeouts. A message that a state does not expect fails an assertion (a link
write or sweep read of a free flow, a close that finds no flow or the wrong
flow, or a handle released while the classifier does not hold it live).

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``HANDLES``
     - 2
     - handles, all in one bank
   * - ``SLOTS``
     - 2
     - wheel slots, so an insertion always targets the other slot
   * - ``INGRESS_PLACES``
     - 2
     - updates in the ingress order, plus one token place per export slot
   * - ``QUEUE_ENTRIES``
     - 2
     - bank queue entries
   * - ``WHEEL_COMMANDS``
     - 2
     - wheel command queue
   * - ``RELEASE_PLACES``
     - 2
     - handles held by the release port
   * - ``EXPORT_SLOTS``
     - 2
     - export queue slots
   * - ``UPDATES_PER_FLOW``
     - 1
     - updates after the new flow, besides one duplicate and one stale update

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - How it is checked
   * - Ownership
     - A handle in the classifier's pool is never filed on the wheel, each
       flow is filed at most once, and each flow is released exactly once
       (the release handshake asserts that the classifier holds the handle
       live and has not yet had it back).
   * - Data
     - Every item carries the number of its packets that must be counted. A
       close asserts that the record holds exactly the packets accepted before
       the release handshake. An update or duplicate that is dropped must carry
       none, and a new flow must carry only its own.
   * - Order
     - A close must find the flow that it was issued for, with every earlier
       update already counted. The close token is created at the handshake,
       so the release precedes the record.
   * - Deadlock
     - The verifier stops at any state without a move, and a liveness
       property requires that every reachable state can drain all queues,
       ports and registers.

The model leaves out the other seven banks, times and timeout values, slot
numbers beyond two, the wheel's head cache, the count limit, the export beats,
resets and the register port. The credit loop and all cycle
timing are in the pipeline model.

Pipeline model
--------------

``models/bank_pipeline.m`` is one bank, cycle by cycle, with one rule per
clock edge whose inputs are a new update, new flow or close at the ingress, a
sweeper port request, the wheel taking the insertion register, and the export
gather being ready. It contains the skid register, the credit counter and its
return path through two registers, the transport register, the bank queue
with its landing entries and tail merge, the E4 read, the E5 forward and
merge, the two-entry write buffer, the insertion register and the close
handover.

Every operation reads the state macro and every write buffer entry writes
it, so the bank does either one read or one drain per cycle. The port cycle
goes, in this order, to a full write buffer, to the queue head once it has
been passed over for seven cycles in which it could issue, to the sweeper
port, to the queue head, and to a drain of the oldest buffer entry. The merge
stage takes each field from the youngest buffer entry of its row that holds
that field, and otherwise from the macro data read at E4. A ghost copy of
every row is updated in issue order and is compared with each read and with
the newest value of each row after every cycle.

The full model runs far past five minutes, so ``make model`` checks it in two
cut-down configurations.

.. list-table:: Configurations of the pipeline model
   :header-rows: 1

   * - Run
     - Settings
     - Checks
     - Leaves out
   * - ``bank_rate``
     - 2 queue entries and 3 landing entries, updates only, data not tracked
     - credit stall only when two entries wait, queue wait at most 9 cycles,
       no buffer overflow, the bank drains within 12 idle cycles
     - data values, new flows and closes
   * - ``bank_data``
     - 2 queue entries without ingress or credits, new flow and close on row
       0 only, packet count modulo 2
     - every read sees the newest value, no write is lost, no buffer overflow
     - the credit loop, new flows and closes on row 1

Data is abstracted. An update adds its packets to the record and flips a flag
bit in the state word, and a link write flips the link bit, so that a lost
update or link write changes a value. The model leaves out byte counts, keys
and timestamps, the count limit and the stop of a merge at overflow (a merge
stops at two packets), and the sweeper's own two-cycle loop. The sweeper side
may request the port in every cycle, which is harder on the queue than the
real sweeper.

Results
-------

The figures below are from ``make model`` and ``make model-faults`` on the
project machine, which was shared with other jobs at the time. The design runs
use four threads and the fault runs one. ``make model`` took 4 min 52 s.

.. list-table:: Design runs (``make model``)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``protocol``
     - 4,540,852
     - 18,491,132
     - 81 s
     - pass
   * - ``bank_rate``
     - 3,222,776
     - 39,545,040
     - 82 s
     - pass
   * - ``bank_data``
     - 1,629,380
     - 60,300,500
     - 111 s
     - pass

.. list-table:: Fault runs (``make model-faults``)
   :header-rows: 1

   * - Run
     - Fault put back
     - States
     - Time
     - Failed property
   * - ``protocol_insertion_stall``
     - new flow issues with the insertion register full
     - 11,333
     - 0 s
     - deadlock
   * - ``protocol_update_into_new_flow``
     - update merges into a new-flow entry
     - 1,679
     - 0 s
     - accepted update dropped with a duplicate new flow
   * - ``protocol_new_flow_merges``
     - new flow merges into an update entry
     - 6,418
     - 0 s
     - stale update counted in a new flow
   * - ``protocol_release_repeats``
     - release port offers a handle again after the transfer
     - 11,458
     - 0 s
     - handle released twice
   * - ``bank_no_guarantee``
     - sweeper port always ahead of the queue
     - 3,417,095
     - 268 s
     - queue head waits at most the limit
   * - ``bank_no_landing``
     - credits for the queue entries only
     - 4,940
     - 0 s
     - credit stall with the queue not full
   * - ``bank_sweeper_first``
     - sweeper port ahead of a full write buffer
     - 13,661
     - 0 s
     - write buffer overflow, write lost
   * - ``bank_drain_in_stall``
     - write buffer drains while the close waits at E5
     - 53,605
     - 4 s
     - stale record read
   * - ``bank_wait_limit_tight``
     - queue wait limit of 8 cycles
     - 2,297,371
     - 177 s
     - queue head waits at most the limit
   * - ``bank_landing_tight``
     - two landing entries
     - 78,806
     - 4 s
     - credit stall with the queue not full

The last two fault runs show that the limits are tight. With ``WAIT_LIMIT``
set to 8 the ``bank_rate`` run fails, and with ``LANDING`` set to 2 it gives a
credit stall. A run of the design with four handles in the
message model was stopped after 15 minutes and more than 200 million states
without a result, so the insertion fix is checked at two handles only. With
the fix the bank never waits for the insertion register, which removes the
bank's edge from the wait cycle below at any size.

Counterexamples
---------------

Each trace below is the shortest one. Handles h0 to h3 share one bank, and
rows 0 and 1 are two rows of one bank. The insertion stall needs four live
flows in the bank, so its run uses four handles, one wheel command place and
no updates or duplicates. In the pipeline traces, cycle n is the cycle after
the n-th clock edge.

**Insertion stall (deadlock).** Four new flows h0 to h3 are accepted back to
back. The bank executes h0, and the wheel takes its insertion and sends the
link write for h0 to the bank's sweeper port. The bank executes h1, and the
wheel takes that insertion into its command queue, which is then full. The
bank executes h2, which fills the insertion register, and then h3, which finds
the register full and stalls the pipeline. The stalled bank cannot take the
link write, so the wheel cannot start h1 or take h2, and the register never
empties. The fix is that the queue issues a new flow only when the
insertion register is free, so the pipeline never waits for the wheel.

**Update merged into a new flow.** New flow h0, a duplicate new flow for h0
and an update of h0 are accepted in that order. The update merges into the
duplicate's entry. The first new flow starts the flow, and the duplicate then
finds it active and is dropped together with the update, which the record
never counts. The fix is that an update never merges into a new-flow entry.

**New flow merged into a stale update.** Flow h0 is started, swept, expired
and released. A stale update of h0 and a new flow for h0 are accepted after
the release, and the new flow merges into the stale update's entry. After the
close, the merged entry starts the new flow with two packets, one of them from
the old flow. The fix is that a new flow never merges.

**Repeated release.** Flow h0 is started, swept and expired. The release
register offers h0 again in the cycle after the transfer, and the classifier
gets the handle twice. The fix is that ``rel_ready`` drives the load enable of
the release register.

**Queue starved by the sweeper port.** An update of row 0 lands in the queue
in cycle 3. From cycle 3 to cycle 12 the sweeper side requests a sweep read
of row 0 in every cycle, each one is granted ahead of the queue, and the
queue head has been passed over for ten cycles. The fix is the guaranteed
queue cycle. With it the head waits at most nine cycles, seven before it takes
priority and two for drains of a full write buffer.

**Credit stall without landing entries.** Three updates of row 0 enter the
skid register at edges 1 to 3. With two credits, the third cannot be
dispatched at edge 4. The first update has just issued and its credit is on
its way back, and the second has taken a new entry, so the queue holds one
entry and no credit is left. The fix is three landing entries, with the
ingress counting credits for all five.

**Write lost behind the sweeper port.** Link writes of row 0 are requested in
cycles 1 to 3 and a sweep read of row 0 in cycle 4. Each is granted as soon
as it arrives, so the write buffer never drains, and the third link write's
result finds it full at edge 5. The fix is that a full write buffer takes
the next port cycle ahead of the sweeper port.

**Drain under a stalled close.** A new flow of row 0 lands in the queue at
edge 1 and a close of row 0 at edge 2. The new flow is read at edge 2 and the
close at edge 3, while the new flow's write is still in the write buffer. In
cycle 3 the export gather is not ready and the close waits at E5. The buffer
entry drains in that cycle, so in cycle 4 the close no longer finds it and
takes the state and record that it read at edge 3, from before the new flow.
The fix is that the write buffer does not drain while the merge stage is
stalled.

Rules for the specification
---------------------------

The models fix the following rules, which the specification and the RTL must
keep.

#. The bank queue issues a new flow, a duplicate included, only when the
   insertion register is free and no new flow is in E4 or E5. The pipeline
   never stalls for the insertion register.
#. An update merges only into the tail entry when that entry is an unissued
   update of the same row. In the cycle in which the tail issues, the update
   takes a new entry. New flows and closes never merge, and nothing merges
   into them.
#. The queue head takes priority over the sweeper port once it has been
   passed over for seven cycles in which it could issue. A head that waits
   for the insertion register starts the count again, and cycles in which
   the pipeline is stalled are not counted. A full write buffer still comes
   first, so the head issues within nine cycles.
#. The credit return passes through two registers, one at the queue and one
   at the ingress. A credit freed when an update lands and merges at E3 is
   counted again at the second edge after E3. The queue has
   ``BANK_QUEUE_DEPTH`` plus three entries and the ingress counts credits
   for all of them. Dispatch then stalls only when at
   least ``BANK_QUEUE_DEPTH`` entries wait in the queue. This was checked for
   a depth of two.
#. The write buffer drains its oldest entry whole, in a cycle with no read.
   A full buffer drains ahead of every read.
#. The merge stage compares its row with the write buffer as it stands in the
   merge cycle and takes each field, record or state, from the youngest entry
   that holds it. The operation just ahead is already in the buffer then.
#. The write buffer does not drain while the merge stage is stalled on the
   close handover. The RTL meets this without a stall, because a close issues
   only when the close register of its bank is free (specification, section
   Bank engine).
#. A sweep read returns the newest value through the same forwarding, one
   cycle after its grant.
#. The sweeper reserves an export slot before it offers a handle, and the
   ingress order keeps one token place per export slot, so the release
   handshake never waits and a close always finds space for its record.
#. When an insertion finds its slot empty, the link that it writes is not
   used, because the walk stops at the tail.

Bench cases
-----------

Every counterexample is a case of the top-level testbench. Handles 0, 8, 16
and 24 share bank 0.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Stimulus
     - Expected
   * - Insertion stall
     - ``+test=wheel``
     - A burst of new flows in bank 0 on consecutive cycles while
       insertions back up behind the sweeper's reinsertions
     - no hang, all flows swept and exported in time
   * - Update after a duplicate
     - ``+test=reuse``
     - New flow 0, a second new flow 0 and an update of 0 on consecutive
       cycles
     - ``NEW_FLOWS_DUPLICATE`` rises by one, and the record of flow 0 counts
       two packets
   * - Stale update and reuse
     - ``+test=reuse``
     - Release of 0, then a stale update of 0 and a new flow 0 on consecutive
       cycles
     - ``UPDATES_STALE`` rises by one, and the new flow's record counts one
       packet
   * - Release held high
     - ``+test=release``
     - ``rel_ready`` held high and toggled every cycle during expiries
     - every handle is released once
   * - Sweeper load on one bank
     - ``+test=skewed``
     - A 256-flow chain in bank 0 walked while updates to all banks,
       bank 0 included, arrive in every cycle
     - every update stored, ``upd_ready`` never low for 100 cycles or more
   * - Single-flow burst
     - ``+test=merges``
     - 300 back-to-back updates of one handle at the delivered depth of 2
     - every update accepted in the cycle it is offered, and counted
   * - Link writes in a row
     - ``+test=wheel``
     - A 64-flow chain in bank 0, every flow reinserted at its next slot
     - no link lost, every flow swept again on its next slot
   * - Close held at the gather
     - ``+test=release``
     - Updates accepted in the release cycle of their flows, with closes from
       other banks taking the export gather in the same cycles
     - each exported record counts the updates accepted up to its release
