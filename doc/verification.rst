============================
Bowfin-FEX verification plan
============================

The block is verified against its specification and interface specification
by a self-checking top-level testbench, written from those documents by
someone other than the RTL author, and by a reference model written before the
RTL. The bench runs in Verilator. The protocol between updates, releases and
closes, the bank pipeline and the wheel commands are also model-checked.
Sign-off (``signoff run signoff/fex.toml``) then checks the bench on the RTL
and on both netlists, coverage, mutants, equivalence, crossings, timing,
layout and the decks. Scripts of the project measure the targets that
sign-off does not.

No bench, model or layout run is recorded yet. Results go into the table at
the end of this plan and into the run records as runs are made.

Testbench
=========

The bench instantiates ``fex`` once as ``dut`` and drives it through models
of its neighbours:

* a classifier that owns the 2,048 handles, starts flows, sends updates with
  chosen spread and timestamps, and takes releases with a chosen
  ``rel_ready`` pattern,
* a packetizer that takes the stream with a chosen ``exp_tready`` pattern
  and checks AXI4-Stream rules,
* an AHB-Lite master that checks the responses given in the interface
  specification,
* a time source for ``time_now`` that the bench can advance fast, so wheel
  turns and timeouts are cheap to reach,
* the reference model, which predicts each record, release, reason and
  counter from the accepted transfers, with the free orders of the interface
  specification accepted either way.

The bench does not reach inside ``dut`` and overrides no parameter, so it runs
at the delivered ``BANK_QUEUE_DEPTH``. It has a watchdog, prints its progress,
and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. All runs together
stay under 40 seconds, because gate-level simulation and the mutants repeat
them many times.

Bench runs
==========

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Run
     - What it shows
     - Covers
   * - ``+test=workload``
     - One update per cycle with handles spread evenly across banks while the
       sweeper walks a chain of 1,024 or more flows. Prints ``FIGURE
       update_rate_pct`` and ``FIGURE sweep_rate_pct``. Reads counters over
       AHB, so that the fabric domain also toggles, and gives the activity
       for power.
     - throughput goals
   * - Merges and hazards
     - Back-to-back updates to one handle, updates to one flow spaced so
       that they meet the merge stage and the write buffer, and merges that
       stop at the field limit.
     - second review case 5
   * - Release ordering
     - Updates in the release cycle and after it, stale updates, new flows
       on reused and on active handles, and release, stale update and new
       flow back to back on one handle while its bank is busy.
     - R6, second review case 4
   * - Back-pressure
     - ``rel_ready`` and ``exp_tready`` held high for long runs, toggled
       every cycle and held low, checking each handle and beat once. A full
       export queue stalls the sweeper without loss.
     - R1
   * - Skewed spread
     - All updates to one bank on distinct flows, and a chain of 64 or more
       flows in bank 0, all reinserted and swept again at their next slot.
       Measures the two skewed rates.
     - R3, second review case 2
   * - Wheel
     - Wheel wrap, a sweeper forced late by a tick shorter than the walk,
       reuse of a handle into the same slot 256 ticks later, changes of
       ``TICK_SHIFT`` and ``REVISIT_LIMIT``, and bursts of new flows in one
       bank while the insertion queue is full.
     - R4, second review case 1
   * - Profiles
     - All eight profiles with idle, FIN, RST and active expiry, the reason
       order, FIN at tick 5 with idle 60 ticks and FIN idle 1 tick, packet
       timestamps ahead of ``time_now``, and ``CONTROL`` bit 0 cleared and set.
     - R2, second review case 6
   * - Registers
     - Reset values, the whole map, writes to read-only registers, ``STATUS``
       write 1 to clear, and each ERROR case.
     -
   * - Core reset
     - ``rst_core_n`` asserted alone in mid-traffic at several phases,
       including during an export record, a release offer and a core register
       write and read. Checks that no handshake output is high in reset and
       offers an update in the first cycle after initialization.
     - R7, R8
   * - Fabric reset
     - ``rst_fabric_n`` asserted alone during an AHB write and a read of a
       core register, and an access held in the reset tail and taken in the
       first cycle after. Core traffic goes on throughout.
     - R8, second review case 3

The workload figures are defined in the specification (section Throughput).
The limits file names them ``bench_update_rate_pct`` and
``bench_sweep_rate_pct``, with goals of 100 and 99.

The count-limit case of R5 needs 2^23 accepted updates, about 8.4 million
cycles, which does not fit the time of the bench. It runs as a separate long
simulation of the RTL outside CI, with the same reference model.

Protocol models
===============

Three Murphi models are checked before the RTL they describe is written.
``make model`` runs them outside CI with Rumur, and their C is compiled with
``-O2 -mcx16``. Fields that are idle in a state are undefined, to keep the
state count down. Each model must finish within five minutes. A model that
does not is cut down, and this plan then says what it leaves out. Each
counterexample becomes a bench case.

.. list-table::
   :header-rows: 1
   :widths: 18 46 36

   * - Model
     - Contents
     - Size
   * - Handle protocol
     - Messages between classifier, ingress, bank queue, bank, sweeper,
       release port and export: update, new flow, close token, release and
       record. A message that a state does not expect is an error.
     - two handles in one bank, queue depth 2 with one landing entry, one
       export slot
   * - Bank pipeline
     - Cycle by cycle: queue, read, merge and write stages, two-entry write
       buffer, forwarding, sweeper port with sweep reads and link writes,
       insertion register, and the port priority with the eight-cycle rule.
       Only the stalls and bypasses of the specification.
     - one bank, two rows
   * - Wheel commands
     - Slot starts and insertions from one ordered queue, the last-insert
       register, head and tail words, late sweeper.
     - four slots, three handles

The models check ownership of handles, data (all updates accepted at or
before the release is in the record and none after), order (release before
record, close behind earlier updates) and freedom from deadlock. They leave
out field widths, timer values (the expiry decision is a free choice), more
than one bank in the protocol model, and the register port.

Coverage and mutants
====================

All bench runs together must cover 90% of the RTL lines and branches. An
exclusion names its module and text and gives a reason. Mutants come from the
first landing whose bench passes. The bench must catch 26 of 30 mutants drawn
over all modules and 14 of 20 more in control logic. A survivor is answered
with a better test.

Netlists
========

All bench runs pass on the synthesized netlist and on the final netlist, from
three random starts and from all ones. Memories start random, and no output is
judged before reset has acted. The macros use behavioural models written by
the project in RTL, gate-level simulation and equivalence alike.

The equivalence checker proves the final netlist equal to the synthesized one
and to the RTL in functional mode, with ``scan_en`` held at 0 and the scan
outputs left out, because the chains are stitched after the floorplan. CI
proves the netlist of its flow run, which stops after global placement, equal
to the RTL.

Sign-off and CI
===============

CI runs on every landing in about 20 minutes:

* ``signoff run signoff/fex.toml --only lock,design,bench``, with mutants from
  the first landing whose bench passes and coverage from RTL freeze on,
* the flow through global placement, which fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply,
* equivalence of the netlist of that flow with the RTL,
* ``signoff run signoff/fex.toml --early`` on the placed design,
* the floorplan script of the next section.

``make signoff`` rebuilds the block from a clean checkout to GDS and runs
sign-off and the scripts below. The block is signed off when one such run
gives ``SIGNOFF PASS`` and the scripts pass. Until then each miss stands in
``signoff/pending`` with its figure, and a miss of one of the scripts below
uses a key without a colon.

Project scripts
===============

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Script
     - Method
     - Pass
   * - Latency
     - Simulates the RTL with isolated updates to each bank and counts
       ``clk_core`` edges from acceptance to the write of the record macro of
       the bank.
     - at most 7 cycles (6 planned)
   * - Utilization
     - Standard-cell area of the scan-inserted netlist, without padding,
       taps, fill and tree or repair buffers, plus the macro area, over the
       core area of the placed design.
     - 52% at the frozen outline
   * - Floorplan (CI)
     - Holds the placed design and the flow settings to utilization,
       keep-outs, pin sides and layers, macro orientation (north N and MY,
       south MX and R180, state macros stacked), chains and routing layers.
     - all items as specified
   * - Clock tree
     - Reads the core clock insertion delay and skew at the slow corner from
       the sign-off timing report.
     - at most 350 ps and 80 ps
   * - SLVT share
     - Counts SLVT instances of the final netlist against all instances.
     - at most 35%
   * - Rule compliance
     - Measures the routed database: trunk wires below M6 other than via
       stacks to pins, block shapes on reserved M6 and M7 tracks, and a free
       site on each side of every listed cell.
     - zero exceptions
   * - Scan shift
     - Shifts patterns through every chain of the final netlist in the
       simulator and checks each ``scan_out`` after the chain length,
       allowing for inverting stages.
     - each chain, at most 1,000 flops
   * - Four-state reset
     - Runs the final netlist from an unknown state in a four-state
       simulation with both resets asserted and released.
     - ``upd_ready``, ``rel_valid``, ``exp_tvalid``, ``ahb_hreadyout``,
       ``ahb_hresp`` and ``scan_out`` known after reset
   * - Count limit
     - The long simulation of R5.
     - exact counts, reason count limit

``fex`` is one flat level, so the sign-off timing of the block is already
flat and no separate flat timing script is needed.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Target
     - Measured
   * - ``update_rate_pct``
     - 100
     - not run
   * - ``sweep_rate_pct``
     - 99
     - not run
   * - Update rate, all updates to one bank, distinct flows
     - stated, about 50% planned
     - not run
   * - Sweep rate, whole chain in one bank
     - stated, about one flow per three cycles planned
     - not run
   * - Update latency
     - at most 7 cycles
     - not run
   * - Utilization
     - 52%
     - not run
   * - Clock skew and insertion delay
     - at most 80 ps and 350 ps
     - not run
   * - SLVT share
     - at most 35%
     - not run
   * - Static IR drop per rail
     - at most 2.5%
     - not run
