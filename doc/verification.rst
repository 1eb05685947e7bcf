============================
Bowfin-FEX verification plan
============================

The block is verified against its specification and interface specification
by a self-checking top-level testbench, written from those documents by
someone other than the RTL author, and by a reference model written before
the RTL. The handle protocol and the bank pipeline are also model-checked.
Sign-off (``signoff run signoff/fex.toml``) checks the bench on the RTL and on
the netlists, coverage, mutants, equivalence, crossings, timing, layout and
the decks. The project checks below measure the targets that sign-off does
not. Each figure in this plan names the run it came from, and everything
without a figure has not been run.

Testbench
=========

The bench (``tb/fex_tb.sv``) instantiates ``fex`` once as ``dut`` and drives
it through models of its neighbours:

* a classifier that owns the 2,048 handles, starts flows, sends updates with
  chosen spread and timestamps, and takes releases with a chosen
  ``rel_ready`` pattern,
* a packetizer that takes the stream with a chosen ``exp_tready`` pattern
  and checks AXI4-Stream rules,
* an AHB-Lite master that checks the responses given in the interface
  specification,
* a time source for ``time_now`` that the bench can advance fast, so wheel
  turns and timeouts are cheap to reach,
* the reference model (``model/fex_model.sv``), which predicts each record,
  release, reason and counter from the accepted transfers, with the free
  orders of the interface specification accepted either way.

The bench does not reach inside ``dut`` and overrides no parameter, so it runs
at the delivered ``BANK_QUEUE_DEPTH`` of 2. It has a watchdog, prints its
progress, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``. The bench
and its run list are locked, and the runs added after the freeze come as
patches in ``eco/``: ``ahb_reset_bench.patch`` adds ``+test=fabric_release``
and a bus monitor, ``sweep_export_bench.patch`` adds ``+test=stalls`` and
the release offer check, and ``export_rate_bench.patch`` adds the case
``export_rate`` to that run. ``make grade-sources`` writes the patched copy and
its design description (``build/design.json``), and sign-off builds the
patched bench with Verilator on the patched RTL and runs the twelve runs
below, with a budget of 40 seconds for all of them, because gate-level
simulation and the mutants repeat them many times. You run them alone with
``signoff run signoff/fex.toml --only design,bench`` after ``make
grade-sources``.

The bench applies the bounds of the interface specification (section Expiry
timing). It checks that no flow stays active past its deadline by more than a
grace set for each run plus 400 cycles. The grace is three ticks or more, which
is looser than the bound of one tick. The profiles run checks the release tick
of single flows against windows of two ticks. The reference model takes an
accepted update as visible to the sweeper 64 cycles after acceptance, and
2,048 cycles in the skewed run.

Bench runs
==========

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Run
     - What it shows
     - Covers (design review)
   * - ``+test=workload``
     - One update per cycle with handles spread evenly across banks while the
       sweeper walks a chain of 1,024 or more flows in one slot. Prints
       ``FIGURE update_rate_pct`` and ``FIGURE sweep_rate_pct``. Reads
       counters over AHB, so that the fabric domain also toggles, and gives
       the activity for power.
     - throughput goals
   * - ``+test=merges``
     - Back-to-back updates to one flow, bursts to one flow mixed with other
       handles, updates spaced to meet the merge stage and the write buffer,
       back-to-back updates to a handle that is free again, updates while
       the flow's chain is walked, and a burst of 160 updates to one flow in
       every bank, checked for full rate and for the merges that the rate
       needs.
     - S5, S7
   * - ``+test=release``
     - Releases under mixed ready patterns with updates before, at and after
       *T*, both readies toggled every cycle, the stream held until 64
       records wait, the release port held, and no release while
       ``CONTROL`` bit 0 is clear.
     - R1, S7, S8, S9
   * - ``+test=reuse``
     - Stale updates, a run of stale updates merging behind a busy bank,
       duplicate new flows, a duplicate followed by an update, and release,
       stale update and new flow back to back on one handle, also with the
       update in the release cycle.
     - R6, S4, S7
   * - ``+test=skewed``
     - All updates to one bank on distinct flows, and a 256-flow chain in bank
       0 walked under spread updates, and each bank saturated in turn while a
       128-flow chain is walked every tick, with every flow swept in its tick.
       Prints ``skewed_update_rate_pct``, ``chain_update_rate_pct`` and
       ``chain_longest_stall_cycles``.
     - S2
   * - ``+test=wheel``
     - A late sweeper across the 32-bit time wrap, a 64-flow chain in bank 0
       with every flow reinserted at its next slot (prints
       ``bank0_sweep_rate_pct``), a handle reused into the same slot a wheel
       turn later, new flows in every cycle after a core reset, and a burst of
       new flows in one bank while insertions back up.
     - R3, R4, S1
   * - ``+test=profiles``
     - All eight profiles with idle, FIN, RST and active expiry, the release
       tick and reason of single flows, FIN and RST at tick 5 with an idle
       timeout of 60 ticks and a FIN-or-RST idle timeout of 1 tick, packet
       timestamps ahead of ``time_now``, and random traffic over all profiles.
     - R2, S6
   * - ``+test=core_reset``
     - ``rst_core_n`` asserted alone at several phases of a cycle while
       updates stream, between the beats of a record, during a release offer,
       during initialization, and during register writes and reads. An update
       and a register access wait for the first cycle after initialization.
     - R7, R8
   * - ``+test=fabric_reset``
     - ``rst_fabric_n`` asserted alone while the core keeps working, at
       several points of a write and of a read of a core register, and with
       a write whose address phase completes at each of the first four edges
       after the pin rises (ERROR without effect at the first two, OKAY with
       effect after). The core traffic sees none of it.
     - R8, S3, E2
   * - ``+test=fabric_release``
     - Address phases of every kind (ID, core register and unmapped, reads
       and writes) completing at the first, second and third cycles after each
       fabric reset release with ``ahb_hready`` high from another slave, each
       followed back to back by more, address phases in the reset's last two
       cycles, fabric resets in the middle of core register data phases with
       a read waiting at the release, and resets in either cycle of an ERROR.
       A bus monitor in every run checks that every data phase gets exactly
       one response and every ERROR two cycles.
     - E1, E2, E4
   * - ``+test=stalls``
     - The cases ``stall_expiry``, ``export_hold`` and ``export_rate`` in
       turn, each of which can also be run alone by name (section Stall
       cases).
     - sweeper ages, export queue reads, export rate
   * - ``+test=registers``
     - Reset values, the whole map with field masks, writes to read-only
       registers, ``STATUS`` write 1 to clear, each ERROR case, IDLE and BUSY
       transfers, core registers during core reset and initialization, and the
       counters after a little traffic.
     - register map

The workload figures are defined in the specification (section Throughput).
The limits file names them ``bench_update_rate_pct`` and
``bench_sweep_rate_pct``, with goals of 100 and 99.

Stall cases
-----------

The run ``+test=stalls`` holds the release port or the export stream while
flows keep taking updates. Both of its cases turn on the release offer check.
At every new offer on ``rel_handle`` the check takes ``time_now`` as the block
sees it at that edge and requires the flow to be due on a record that holds
every update accepted 64 or more cycles before the offer and none accepted
from the offer on. The reason later exported must be one that held at the
offer.

``stall_expiry`` keeps the ratios of the product settings with ``time_now``
stepping by one every cycle. The tick is 64 cycles (``TICK_SHIFT`` 6),
``REVISIT_LIMIT`` is 8 and the idle timeout is 15 ticks. A chain of 26 flows
is started in one slot. Six of them stay idle and 20 take an update each in
turn, so each busy flow is updated every 80 cycles (1.25 ticks). In the first
round ``rel_ready`` is held low from the first offer for 1,200 cycles (about
19 ticks). In the second, ``exp_tready`` is held low from the start, 63 filler
flows expire two ticks ahead of the chain and take all export slots but one,
and the stream stays low until 64 records wait and for 1,200 cycles more.
2,000 cycles after each stall the case requires every busy flow to be active
and every idle flow to be released.

``export_hold`` keeps 320 flows taking updates at one per cycle while 100
short flows expire with the stream held. It requires exactly 64 records to
wait (``FIGURE held_records``), then raises the stream for 40 cycles, toggles
``exp_tready`` every cycle for 400 cycles and drives it at random for 400
more, and finally lets every flow expire. The reference model checks both
beats of every record.

``export_rate`` measures the rate at which records leave from the macros. With
``TICK_SHIFT`` at 12, ``REVISIT_LIMIT`` at 2 and ``time_now`` stepping once
every four cycles, it starts 1,900 flows of profile 0 in one wheel slot, sets
the profile's timeouts to 0 with ``exp_tready`` low, and requires exactly 64
records to wait when the slot is walked. It then raises ``exp_tready`` and
requires at least 800 records and 796 release handshakes in the next 1,600
cycles. The 4 releases less allow 8 cycles for the first returned slot to
reach the release port, a figure that the specification does not give. The
case then holds the stream on beat 1 for 400 cycles while closes still head
for the queue, takes updates spread over the banks meanwhile, and lets every
flow expire, with the reference model checking every record.

Test-first run
--------------

``make bench-test-first`` builds the fully patched bench on the RTL before a
patch, with only the RTL patches listed ahead of it, and runs that patch's
cases there at ``+period_ns=1.111``. It passes only when every case fails.
The cases are ``stall_expiry`` and ``export_hold`` before
``eco/sweep_export_rtl.patch`` and ``export_rate`` before
``eco/export_rate_rtl.patch``. CI runs it as the step
``ci-bench-test-first``. When the target was added, ``stall_expiry`` failed
first on handle 65, offered before its deadline, and ``export_rate`` failed
with 739 records in 1,600 cycles.

Mutants of the export rate patch
--------------------------------

``make export-rate-mutants`` makes twelve mutants of the lines that
``eco/export_rate_rtl.patch`` changes: each term of the head-read condition
stuck at 0, stuck at 1 and inverted, the gather hold term stuck at 0 and at 1,
and the gather write without the head-read term. It builds the bench on each
and runs ``+test=stalls``, after a build without a mutant that must pass. All
twelve were killed when the case was added. A first version of the case,
without the beat 1 hold, let ``beat_ready`` stuck at 1 survive.

Count-limit run
---------------

The count-limit case of design review R5 is the run ``+test=count_limit`` of
the same bench. It sends 2^23 - 1 updates of 65,535 bytes to one flow with
``REVISIT_LIMIT`` at 2, and expects the export with reason count limit and
exact counts. It takes about 8.4 million cycles, far outside the bench
budget, so it is not in ``design.json`` and CI does not run it.

You run it with ``make bench-count-limit``. The target builds the bench on
the frozen RTL in ``rtl/``, runs it with ``+test=count_limit
+period_ns=1.111``, and prints the bench's progress. It passes only when the
bench exits with status 0, no line holds ``BENCH FAIL``, ``%Error``,
``%Fatal`` or ``Assertion failed``, and the last line before the simulator's
closing notes is ``BENCH PASS``. Any ``BENCH FAIL`` line fails the run,
because the bench can still print ``BENCH PASS`` after one. On the RTL of
commit c7567aa it passed in 199.2 s (run count-limit-c7567aa, record
``runs/count_limit.rst``), and ``COUNT_LIMIT_TEST=count_limt`` failed it.

The 1 GHz speed grade runs its bench at ``+period_ns=1.0`` on the patched
RTL and bench. You run its count-limit case with ``make
bench-count-limit-1g``, which makes the patched copy and builds the bench
from it in ``build/checks/grade_1g/bench``. The test writes ``TICK_SHIFT`` 10
and ``REVISIT_LIMIT`` 2 before it sets ``CONTROL`` bit 0, which is inside the
grade's setting of ``REVISIT_LIMIT`` 7 or less at ``TICK_SHIFT`` 10 (design
review V1). On the working tree after commit 6a3984c, with release 1.1's
patches, it passed in 152.6 s (run count-limit-1g, same record). The flow
reached 8,388,608 packets and was
exported once with reason count limit, after 8,392,180 cycles. The eleven
runs of the patched bench list, release 1.1's ``fabric_release`` included,
each passed once at 1.0 ns on the same build, in 0.1 s to 0.6 s each.

Protocol models
===============

Two Murphi models, the message model and the bank pipeline model, are
checked with Rumur outside CI. ``make model`` runs the design in three
configurations and must pass. ``make model-faults`` runs ten variants, each
with one fault put back, and each must give a counterexample. The models,
what they leave out and their results are recorded in Protocol models. The
wheel's head cache is in neither model, and the insertion target is covered
by the bench alone.

Project checks
==============

Each check prints a line that begins with ``PASS`` or ``FAIL`` and its name,
and fails when its input is missing. ``make checks`` runs all of them on the
final layout, and ``make signoff`` runs them after sign-off.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Method
     - Pass
   * - ``check-latency``
     - Simulates the RTL with isolated updates to each of the eight banks and
       counts ``clk_core`` edges from acceptance to the write of the record
       macro.
     - at most 7 cycles
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - Four-state simulation of the RTL, and of the synthesized netlist, from
       an unknown state with both resets asserted and released.
     - ``upd_ready``, ``rel_valid``, ``exp_tvalid``, ``exp_tlast``,
       ``ahb_hreadyout``, ``ahb_hresp`` and ``scan_out`` known after reset
   * - ``check-scan``
     - Writes the netlist of the stitched layout and shifts patterns through
       every chain, checking each ``scan_out`` after the chain length.
     - every chain, at most 1,000 flops
   * - ``check-slvt``
     - Counts SLVT instances of the final layout against all instances.
     - at most 35%
   * - ``check-utilization``
     - Standard-cell area of the scan-inserted netlist, without padding,
       taps, fill and tree or repair buffers, plus the macro area, over the
       core area of the placed layout.
     - at most 52.0%
   * - ``check-rules``
     - Measures the routed layout: trunk wires below M6 other than via stacks
       to pins, block shapes on reserved M6 and M7 tracks, and a free site on
       each side of every listed cell. A trunk net is a clock net with a tree
       buffer or inverter below it, also behind a clock gate.
     - zero exceptions
   * - ``check-clock``
     - Reads the core clock arrivals of the routed layout at the slow and
       fast corners, extracting the wires where no SPEF is given. The
       insertion delay is the latest late arrival with the constraints'
       derates. The skew is the worst register pair that a data path joins,
       late arrival at one pin against early at the other, less the CRPR of
       their shared tree, for setup and for hold. Clock gates' enable checks
       and the clock uncertainty are left out.
     - at most 80 ps and 350 ps
   * - ``check-abstract``
     - Reads the hand-off LEF against the tracks of the routed DEF: no
       obstruction or pin in the open band of a reserved M6 or M7 track, M1
       to M7 obstructed elsewhere, ``VDD`` and ``VSS`` straps across the block
       on M8 and M9, and signal pins on the west, east and north sides only.
       ``make views`` runs it on each abstract it writes.
     - zero exceptions
   * - ``check-plain-sdc``
     - Reads each hand-off SDC in an interpreter that knows only SDC
       commands, and refuses a port driver that names a library. ``make
       views`` runs it on each SDC it writes.
     - reads whole
   * - ``mutant-proofs``
     - Proves each surviving mutant equivalent to the RTL at its unit, and
       runs a control beside each survivor (section Surviving mutants). It
       needs only the RTL and is not part of ``make checks``.
     - every case gives its expected result

``fex`` is one flat level, so the sign-off timing of the block is already
flat and no separate flat timing check is needed.

Failing inputs
--------------

``make check-cases`` runs each check on inputs kept in ``tests/cases/`` and
passes only when each gives the expected verdict. All 25 cases gave it in
the run of the hand-off views (``runs/views.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Case
     - Check
     - Input and expected verdict
   * - ``rules_good``
     - ``check-rules``
     - clean layout, pass
   * - ``rules_trunk``, ``rules_track``, ``rules_padding``
     - ``check-rules``
     - a trunk wire below M6, a shape on a reserved track, a listed cell
       without padding, each fails
   * - ``rules_gated``
     - ``check-rules``
     - an M4 run on the net into a clock gate that has a buffer below it and
       also clocks a register, fails naming that net
   * - ``rules_missing``
     - ``check-rules``
     - no layout, fails
   * - ``utilization_good``, ``utilization_dense``
     - ``check-utilization``
     - within and over 52%
   * - ``clock_good``, ``clock_skewed``
     - ``check-clock``
     - within limits, and skew over 80 ps
   * - ``slvt_good``, ``slvt_bad``
     - ``check-slvt``
     - within and over 35%
   * - ``scan_good``, ``scan_broken``
     - ``check-scan``
     - a whole chain, and a broken chain 1
   * - ``abstract_good``
     - ``check-abstract``
     - abstract with open bands, supply straps and pins on three sides, pass
   * - ``abstract_track``, ``abstract_south``, ``abstract_stubs``,
       ``abstract_open``
     - ``check-abstract``
     - an M7 obstruction across a reserved track, a signal pin on the south
       side, supply pins as edge stubs on M8 only, M3 left open, each fails
   * - ``abstract_polygon``, ``abstract_missing``
     - ``check-abstract``
     - a polygon that the check cannot measure, and no abstract, each fails
   * - ``sdc_plain``, ``sdc_helper``, ``sdc_library``
     - ``check-plain-sdc``
     - written constraints pass, a file that sources the budget helper and a
       port driver that names a library each fail
   * - ``late_record``
     - ``check-latency``
     - RTL copy that writes the record one cycle late, fails with 8 cycles
   * - ``unknown_tlast``
     - ``check-reset-x``
     - RTL copy that leaves ``exp_tlast`` unknown after reset, fails

Equivalence
===========

``make equivalence`` proves the netlist of the placed layout equal to the RTL
in functional mode, with ``scan_en`` held at 0 and the scan outputs left out,
because the chains are stitched after the floorplan. It writes a reference
from the RTL, synthesizes again to give the checker the register stages as
hints, and has a budget of 600 seconds. Only a proof passes, and no answer
within the budget fails. ``make equivalence-fails`` inverts one gate of the
placed netlist and passes only when the checker finds it. Sign-off proves the
final netlist equal to the RTL. None of these has been run.

Placement gates
===============

``make check_stage_gates`` reads the functional constraints on the placed
layout and fails on a constraint that matches nothing, an unconstrained
endpoint, a macro that is not placed, lies outside the core, is off the
manufacturing grid or overlaps another, and a supply pin on no supply net. ``make check_floorplan`` holds the placed layout and the
flow settings to the floorplan and scan targets (utilization, keep-outs, pin
sides and layers, macro orientation, chains and routing layers), and ``make
check_floorplan_flipped`` passes only when that check rejects a placement with
one macro flipped.

Timing ECO
==========

``make check_eco`` runs the ECO stage on two damaged copies of the routed
database and passes only when the stage repairs each of them.
``check_eco_hold_removed`` takes out the eight hold buffers nearest to
missing hold and routes the joined nets, and ``check_eco_clock_tightened``
times the copy at a core clock 130 ps shorter. The target runs outside CI,
because it needs a routed layout.

CI
==

``make ci`` runs these steps on every landing, records a verdict for each, and
fails when any step fails. The function and test-first steps run beside
placement, and the four steps on the placed design run side by side once
placement has passed. The steps of the 1 GHz grade and of the compact
derivative run beside them (sections 1 GHz grade and Compact derivative
below). Each step keeps its own pinned thread count.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Step
     - Content
   * - ``ci-function``
     - ``make grade-sources``, then ``signoff run signoff/fex.toml --only
       lock,design,bench,coverage,mutants`` on the patched sources
   * - ``ci-bench-test-first``
     - ``bench-test-first`` (section Test-first run)
   * - ``ci-place``
     - synthesis, floorplan and placement, then ``check_stage_gates``
   * - ``ci-floorplan-check``
     - ``check_floorplan`` on the placed layout
   * - ``ci-floorplan-check-fails``
     - ``check_floorplan_flipped``
   * - ``ci-equivalence``
     - ``equivalence`` of the placed netlist with the RTL
   * - ``ci-early``
     - ``signoff run signoff/fex.toml --early`` on the placed layout

Coverage joins the first step from RTL freeze on. ``make signoff`` rebuilds
the block from a clean checkout to GDS, the timing ECO and views, runs
sign-off and then the project checks. The block is signed off when one such
run gives ``SIGNOFF PASS`` and the checks pass. Until then each miss stands in
``signoff/pending`` with its figure, and a miss of a project check uses a key
without a colon.

Coverage and mutants
====================

All bench runs together must cover 90% of the RTL lines and branches. An
exclusion names its module and text and gives a reason. The bench must catch
26 of 30 mutants drawn over all modules and 14 of 20 more in control logic.
A survivor is answered with a better test. A survivor that no sequence at the
ports can reveal is listed below with its proof, and the RTL is not changed
for it.

Surviving mutants
-----------------

On the frozen RTL, ``signoff run signoff/fex.toml --only mutants`` catches 29
of the 30 mutants drawn over all modules and 19 of the 20 in control logic.
It set aside 17 draws by its own rules and drew again. The two survivors
below change no port of ``fex``, so no bench run can catch them.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Draw
     - Mutant
     - Why no port sees it
   * - 10 (all)
     - ``rtl/sync_bit.sv`` line 13, reset value of ``q`` inverted in
       ``u_core_registers.u_sync_request``
     - In the mutant the synchronized request reads 1 during a core reset and
       in the first cycle after it, so ``request_idle_seen`` is set one cycle
       late. The
       same reset sets ``init_active``, which blocks every access for the 256
       cycles of initialization. From the second cycle after the reset every
       register of the unit matches the RTL again.
   * - 93 (control)
     - ``rtl/bank.sv`` line 386, ``buffer_push`` stuck at 1 in the first term
       of ``buffer1_load`` in ``u_bank_2``
     - In the mutant, write-buffer entry 1 is also loaded when the buffer
       holds one entry and neither pushes nor drains. The entry is then empty, and it is
       loaded again before it holds a write. The merge stage forwards from
       entry 1 only after a read cycle with one entry and a push, where both
       versions load it. At the ports of the bank the only change is the sweep data
       (``sr_first_seen``, ``sr_last_seen``, ``sr_state``) while ``sr_valid``
       is low.

``make mutant-proofs`` checks these arguments with
``formal/mutant_equivalence.py``. For each case the script reads one unit
twice with Yosys, puts the mutant into the second copy, and hands a miter of
the two to ABC's ``dprove`` (signal correspondence, induction and
property-directed reachability). Both copies start with every register at 0,
and every input of the unit is free in every cycle, including the reset and,
for a bank, ``init_active``. The unit is modelled as follows:

* A flop behind a ``clock_gate`` becomes a flop with the gate's enable, and
  ``scan_en`` is held at 0.
* The record and state macros are cut out. Both copies share the read data as
  free inputs, and the miter compares the macro pins where the macro takes
  them (chip enable in every cycle, write enable and address with the chip
  enable, write data on a write).
* Every other output is compared in every cycle, except the bank's sweep
  data, which is compared while ``sr_valid`` is high.

The bank proof needs two lemmas, which the miter proves as well. Entry 1
matches whenever the buffer count is 2 or more, and it matches in every
cycle in which the merge stage can forward from it. Every other register
must match in every cycle. A third proof shows that the sweeper, the only
reader of the sweep data, gives the same outputs when the sweep data of the
bank being read is forced to 0 while its ``sr_valid`` is low. Each control
case is a visible change beside a survivor and must give a counterexample,
which a miter that compares nothing would not give.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Case
     - Unit
     - Expected
     - Result
   * - ``request_reset`` (draw 10)
     - ``core_registers``
     - equivalent
     - equivalent, 23.8 s
   * - ``request_reset_without_init``, the same mutant with ``init_active``
       taken out of ``access``
     - ``core_registers``
     - different
     - counterexample in frame 4, 11.1 s
   * - ``buffer_younger_load`` (draw 93)
     - ``bank``, index 2
     - equivalent
     - equivalent, 18.1 s
   * - ``buffer_full_push_lost``, the second term of ``buffer1_load`` stuck at
       0
     - ``bank``, index 2
     - different
     - counterexample in frame 6, 151.4 s
   * - ``buffer_full_push_lost_under_lemmas``, the same with the lemmas
     - ``bank``, index 2
     - different
     - counterexample in frame 5, 0.6 s
   * - ``sweep_data_ignored_while_idle``
     - ``sweeper``
     - equivalent
     - equivalent, 1.7 s
   * - ``sweep_data_lost``, first seen forced to 0 in every cycle
     - ``sweeper``
     - different
     - counterexample in frame 7, 0.4 s

The results are from ``make mutant-proofs`` on the frozen RTL. The times
are for the whole case. The tools
prove the statements about each unit. That these add up to equal ports of
``fex`` is an argument, not a proof. Every other unit sees the same outputs
of the mutated unit, the macros receive the same pins and so return the same
data, and the sweeper reads the sweep data only as the third proof covers. The
proofs also start from zero rather than from every power-up state, and they
hold ``scan_en`` at 0. The two survivors are therefore equivalences proved
for their units and unproved for the whole of ``fex``.

Results
=======

The sign-off runs of releases 1.3, 2.2 and 3.3 (record-base-rate,
record-1g-rate and record-compact-rate, with ``--record``) and their figures
stand in the README's targets table and in the run record Layout runs of
releases 1.3, 2.2 and 3.3. The figures below are
release 1.0's, from the whole ``make signoff`` of a clean checkout of commit
f6e3790 (run clean-f6e3790, record Whole sign-off of the closed layout)
unless the source names another run. The bench figures are the sign-off
command's own runs of the bench. The clock insertion delay of this and the
following sections is the latest arrival midway between early and late, not
the latest late arrival that ``check-clock`` reports.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Figure
     - Target
     - Measured
     - Source
   * - ``update_rate_pct``
     - 100
     - 100
     - sign-off, bench ``+test=workload``
   * - ``sweep_rate_pct``
     - 99
     - 99.67
     - sign-off, bench ``+test=workload``
   * - Update rate, all updates to one bank (``skewed_update_rate_pct``)
     - stated, about 50% planned
     - 49.72
     - sign-off, bench ``+test=skewed``
   * - Update rate during a 256-flow walk in bank 0
       (``chain_update_rate_pct``), longest run of ``upd_ready`` low
     - stated
     - 100, 0 cycles
     - sign-off, bench ``+test=skewed``
   * - Sweep rate, 64-flow chain in bank 0 (``bank0_sweep_rate_pct``)
     - stated
     - 76.19
     - sign-off, bench ``+test=wheel``
   * - Update latency
     - at most 7 cycles
     - 6 cycles, all 8 banks
     - ``check-latency``
   * - Cells after synthesis
     - about 49,000 planned
     - 75,508
     - sign-off, size
   * - SLVT share
     - at most 35%
     - 2.17%
     - ``check-slvt`` on the final layout
   * - Utilization
     - 52%
     - 51.90%
     - ``check-utilization`` on the placed layout
   * - Setup and hold slack, both modes, SS and FF
     - 0 or better
     - setup +72.3 ps, hold +6.5 ps
     - sign-off, slack (estimates where a path meets an SRAM)
   * - Core clock skew and insertion delay at SS
     - at most 80 ps and 350 ps
     - 44.9 ps, 342.2 ps
     - ``check-clock``
   * - Core clock skew and insertion delay at FF
     - at most 80 ps and 350 ps
     - 30.0 ps, 224.8 ps
     - ``check-clock``
   * - Rule compliance
     - zero exceptions
     - 0 exceptions: 643 trunk nets, 517,707 M6 and M7 shapes, 43,918 padded cells
     - ``check-rules``, ``runs/rule_compliance.rpt``
   * - Static IR drop, VDD and VSS (estimate)
     - at most 2.5%
     - 0.89% and 0.65%
     - sign-off, ir
   * - Scan shift through every chain
     - 28 chains of at most 1,000 flops
     - 28 chains, 964 flops at most, no bit errors
     - ``check-scan``
   * - Control outputs known after reset
     - every control output
     - 7 of 7, on RTL and netlist
     - ``check-reset-x``, ``check-reset-x-netlist``
   * - Count-limit run
     - exact counts, reason count limit
     - pass, 2^23 packets exported with reason count limit, 199.2 s
     - ``make bench-count-limit``, run count-limit-c7567aa
   * - Mutants caught, all modules
     - 26 of 30
     - 29 of 30 (96.7%)
     - sign-off, mutants
   * - Mutants caught, control logic
     - 14 of 20
     - 19 of 20 (95%)
     - sign-off, mutants
   * - Survivors proved equivalent at their unit
     - every survivor
     - 2 of 2, and the 4 controls differ
     - ``make mutant-proofs``

The count-limit run is not part of the bench list that sign-off and CI run,
because it takes 199 s alone, so it passes only when you run its target. A
figure that rests on the estimated SRAM powers or on the typical-only SRAM
timing views is an estimate.

Release 1.1
-----------

Release 1.1 was verified on its patched sources and its own database in run
clean-f814ff5, the whole ``make signoff`` of a clean checkout of commit
f814ff5 (run record Whole sign-off of release 1.1), and in the CI run before
it in the same checkout. The targets ``eco1-test-first`` and ``eco1-checks``
named below belong to ``mk/eco1.mk``, which the Makefile includes up to
commit daaaa87. Run clean-b54b822, on the commit before the fix of
the content stamp rule, gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Bench runs on the patched copy
     - every run passes
     - 11 of 11, ``+test=fabric_release`` included
     - sign-off and CI, bench
   * - ``+test=fabric_release`` on release 1.0's RTL
     - fails
     - fails with 21 checks, single-cycle ERROR among them
     - ``make eco1-test-first``
   * - Gate-level runs, synthesized and final netlists
     - every run passes
     - 22 of 22
     - sign-off, gatesim
   * - Coverage, lines and branches
     - 90%
     - 99.3% and 98.7%
     - CI, coverage
   * - Mutants caught, all modules and control logic
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20, one in the new reset branch caught by
       ``+test=fabric_release``
     - CI, mutants
   * - Final netlist against the resynthesized patched RTL
     - every point proved
     - 305 outputs, 26,103 registers, 3,096 macro inputs
     - sign-off, equiv
   * - Frozen parts of release 1.0
     - no change but the listed removals
     - ports, pins, pin order, outline, placement, clock tree, M8 and M9
       unchanged
     - sign-off, frozen
   * - Setup and hold slack, both modes, SS and FF
     - 0 or better
     - setup +72.3 ps, hold +6.5 ps
     - sign-off, slack (estimates where a path meets an SRAM)
   * - Project checks on the ECO's database
     - each passes
     - latency 6 cycles, reset 7 of 7, scan 28 chains, SLVT 2.16%,
       utilization 51.95%, rules, clock 44.9 ps and 342.2 ps at SS
     - ``make eco1-checks``
   * - Release 1.0's final DEF
     - unchanged
     - same checksum as run release-110256a
     - ``make check-release-def``

1 GHz grade
-----------

Release 2.0, the 1 GHz grade built from release 1.1's patched sources, ran
release 1.1's patched bench, so every bench run, gate-level run, mutant and
coverage figure below is taken on the same copy as for release 1.1, with the bench at ``+period_ns=1.0``. Sign-off
adds ``+period_ns=1.0`` itself from the grade's design description. The grade
has its own synthesis, layout and constraints, so equivalence, timing, the
rules and the project checks are run on its own databases (``make
signoff-1g``). The figures below are from run clean-8c6c7ba, the whole
``make signoff`` of a clean checkout of commit 8c6c7ba after its CI run, which
signed off all three releases and ran ``make GRADE=1g grade-checks`` on the
grade's databases (run record Whole sign-off of the 1 GHz grade). Its release
run, release-8c6c7ba, repeated the sign-off figures, and so did runs
clean-4079bcc and release-4079bcc on commit 4079bcc. The earlier run
signoff-1g-06922e3 on the same final DEF gave the same figures, but for 0.1 ps
in the skew of the clock check, whose unrounded values lie within 0.02 ps of
a rounding boundary (run record Whole sign-off of the 1 GHz grade, section The
clock check's last digit).

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Bench runs on the patched copy at 1.0 ns
     - every run passes
     - 11 of 11
     - sign-off, bench
   * - Count-limit run at 1.0 ns, ``REVISIT_LIMIT`` 2 at ``TICK_SHIFT`` 10
     - passes
     - export with reason count limit after 8,392,180 cycles
     - ``make bench-count-limit-1g`` (run count-limit-1g)
   * - Gate-level runs, synthesized and final netlists
     - every run passes
     - 22 of 22
     - sign-off, gatesim
   * - Coverage, lines and branches
     - 90%
     - 99.3% and 98.7%
     - sign-off, coverage
   * - Mutants caught, all modules and control logic
     - 70%
     - 96.7% and 95%
     - sign-off, mutants
   * - Final netlist against release 1.1's patched RTL
     - every point proved
     - 6 of 6 items
     - sign-off, equiv. CI proves the placed netlist too
   * - Setup and hold slack, both modes, SS, TT and FF
     - 0 or better
     - setup +30.1 ps, hold +5.0 ps
     - sign-off, slack (estimates where a path meets an SRAM)
   * - Failing endpoints by class at 1.000 ns
     - none
     - none, worst class +29.2 ps
     - ``make measure-grade`` (run measure-1g-final)
   * - Project checks on the grade's databases
     - each passes
     - latency 6 cycles, reset 7 of 7, scan 28 chains, SLVT 4.15%,
       utilization 51.96%, rules, clock 36.2 ps and 325.4 ps at SS
     - ``make GRADE=1g grade-checks``
   * - Abstract and hand-off constraints
     - every shape inside the outline, plain SDC
     - pass, no fault listed
     - ``make GRADE=1g views``
   * - Final DEFs of releases 1.0 and 1.1
     - unchanged
     - same checksums as released
     - ``make check-release-def`` and ``make check-release-def-eco1``

CI runs the grade's flow through placement with the stage gates, its
floorplan and scan check, the equivalence of its placed netlist with the
patched RTL and its early sign-off, beside the steps of the 900 MHz part.

Compact derivative
------------------

Release 3.0, the compact derivative built from release 1.1's patched
sources, ran the bench at 900 MHz, so the bench, coverage and mutant figures are
taken on the same copy as for release 1.1. It has its own synthesis, layout
with spare cells, and constraint copies, so equivalence, gate-level runs,
timing, the rules and the project checks run on its own databases (``make
signoff-compact``). The spares are tied off with their outputs open: the
equivalence of the placed and final netlists to release 1.1's RTL and the
gate-level bench runs on the final netlist show that they change nothing at
the ports. The figures below are from run record-compact-2817a1a on
compact-fourth's database and from ``make GRADE=compact grade-checks``,
``make GRADE=compact views`` and ``make measure-compact`` on the same database
(run record Compact derivative layout). Run clean-daaaa87, the whole ``make
signoff SIGNOFF_ARGS=--release`` of a clean checkout of commit daaaa87,
rebuilt the same final DEF and repeated every sign-off figure and every
project check below.

.. list-table::
   :header-rows: 1
   :widths: 34 20 22 24

   * - Figure
     - Target
     - Measured
     - Source
   * - Bench runs on the patched copy
     - every run passes
     - 15 of 15 items
     - sign-off, bench
   * - Gate-level runs, synthesized and final netlists (spares in)
     - every run passes
     - 22 of 22
     - sign-off, gatesim
   * - Coverage, lines and branches
     - 90%
     - 99.3% and 98.7%
     - sign-off, coverage
   * - Mutants caught, all modules and control logic
     - 85% and 70%
     - 96.7% and 100%
     - sign-off, mutants
   * - Final netlist (spares in) against release 1.1's patched RTL
     - every point proved
     - 6 of 6 items
     - sign-off, equiv. CI proves the placed netlist, spares in, too
   * - Setup and hold slack, both modes, SS, TT and FF
     - 0 or better
     - setup +47.4 ps, hold +5.3 ps
     - sign-off, slack (estimates where a path meets an SRAM)
   * - Worst endpoints by class
     - none failing
     - none, worst class +39.8 ps (register port)
     - ``make measure-compact``
   * - Spares
     - every site within 35 um of each kind, none in a mouth
     - 840 cells in 56 modules, farthest 33.94 um, none in a mouth
     - ``make GRADE=compact check-spares``; ``check-spares-removed`` fails
       the check without one module
   * - Scan chains with spares off them
     - every functional flop on a chain
     - 28 chains, spares named as spares
     - ``make GRADE=compact grade-checks`` (scan check; case scan_stray
       fails it on a stray flop)
   * - Project checks on the derivative's databases
     - each passes
     - latency 6 cycles, reset 7 of 7, SLVT 2.20%, utilization 57.98%
       (57.83% without spares), rules, clock 45.8 ps and 322.1 ps at SS
     - ``make GRADE=compact grade-checks``
   * - Timing exceptions against the specification
     - every count as stated
     - 11 exceptions, as stated
     - ``make check-exceptions`` (run exceptions-compact)
   * - Abstract and hand-off constraints
     - every shape inside the outline, plain SDC
     - pass, no fault listed
     - ``make GRADE=compact views``
   * - Final DEFs of releases 1.0, 1.1 and 2.0
     - unchanged
     - same checksums as released
     - ``make check-release-def``, ``-eco1`` and ``-1g``

CI runs the derivative's flow through placement with the stage gates, its
floorplan and scan check, the spare check, the equivalence of its placed
netlist with the patched RTL and its early sign-off, beside the steps of the
two other parts.

Known weaknesses
----------------

* Release 1.0 only: an AHB address phase that completes in the first cycle
  after the fabric reset is released is not taken, and its data phase ends
  with a single-cycle ERROR. The patch ``eco/ahb_reset_rtl.patch`` fixes it
  (design review E1), and ``make eco1-test-first`` at commit daaaa87 shows
  ``+test=fabric_release`` failing on release 1.0.
* The offer rule of ``stall_expiry`` is stricter than the interface
  specification. It also fails a design that decides a flow is expired and
  then lets the flow take updates while it waits for the release port.
* The last cycle of the time bound of the offer check is not exercised. The
  check also passes with ``time_now`` taken one cycle earlier.
* Verilator has no unknown state, so the unknown read data of the SRAM
  models after a cycle with ``ce_in`` low shows in the bench only as wrong
  data.
* Only the short form of the stall was run, with ``time_now`` stepping every
  cycle. The product time base, in which a stall of the same ticks lasts
  about 63,000 cycles, was not run.
* ``export_rate`` measures the rate only with a full queue after a held
  stream, ``rel_ready`` high, one seed and one chain of flows. It does not
  measure the bypass of an empty queue or a toggled ``exp_tready``, and it
  does not check that ``exp_tvalid`` is high when the window starts. Its
  release bound of 796 was met with 797.
* The update check during the beat 1 hold of ``export_rate`` failed on no
  mutant. The mutant ``beat_ready`` stuck at 1 is caught by the final drain,
  whose message does not point at the export queue, and the mutant
  ``stored_q != 0`` stuck at 1 is caught only by ``stall_expiry``.
* The first failure message of ``export_hold`` on the RTL without the patch
  is the reference model's general message for a wrong beat, which does not
  point at the export queue's reads.
* The reference model, which is locked, still takes an update as visible to
  the sweeper 64 cycles after acceptance, or 2,048 in the skewed run, with no
  condition on new flows that wait for their wheel insertion. The interface
  specification (section Expiry timing) gives that condition, and the model
  does not apply it.
* ``check-clock`` finds the register pairs by the fan-in of each capture
  pin's data inputs, scan inputs included, so a scan shift pair counts in the
  functional figure. It traces the tree through buffers and clock gates only
  and fails on any other tree cell. For the worst pair it prints the timer's
  own clock skew, which adds the clock uncertainty and, for hold, adds the
  CRPR where it should take it off (seen on the clock toys and on release
  1.3, for example -99.2 ps against 63.7 ps plus 8 ps of uncertainty). The
  timer's ``report_clock_skew`` also counts clock gates' enable checks, so its
  worst figure is not used.
* An address phase that completes while the block's reset synchronizer has
  not yet released, up to three edges after ``rst_fabric_n`` rises, gets a
  two-cycle ERROR without effect (design review E3). The bench cannot show
  the three-edge case, because simulation has no late resolution of the
  first stage. The integration notes ask the master to stay idle for three
  edges.
* The bench can print ``BENCH PASS`` after a ``BENCH FAIL`` line, because the
  simulator's ``$finish`` does not stop the calling process. Sign-off and
  ``make bench-count-limit`` fail a run with any ``BENCH FAIL`` line.
* The two surviving mutants are proved equivalent at their units only. That
  equal unit outputs give equal ports of ``fex`` is an argument (section
  Surviving mutants).
* The count-limit run at 1.0 ns advances ``time_now`` by one for every core
  cycle, so it shows the export at the next visit but not the revisit span in
  microseconds against 8.39 ms. The grade's rule rests on the specification
  (section Counter revisit rule) and the integration notes. The run uses one
  seed and the RTL only, and the reset value of ``REVISIT_LIMIT`` is not run
  at 1.0 ns.
* Release 2.0's hold margin at the fast corner was +5.0 ps in sign-off, of
  the same order as release 1.1's +6.5 ps.
* The spare check measures Manhattan distance from a site's centre to a
  spare cell's centre, as the requirements give it, not the routed length of
  a later fix, which the channels and macros can make longer. No metal fix
  has been rehearsed on the spares, so nothing shows that a spare can be
  connected and routed in metal alone at a given place.
* Release 3.0's spares are 840 cells, 1.11% of the synthesized cells but
  0.72% of the final layout's instances without fill, decap and tap cells,
  which the tree, hold and repair buffers swell. "About 1% of the instances" is met only on
  the first basis.
* Release 3.0's hold at the fast corner was +5.3 ps in sign-off, after the
  ECO's 5 ps margin, against release 1.1's +6.5 ps.
* The derivative's setup fell from +80.8 to +33.8 ps at global routing
  between compact-second and compact-third, with the same placement before
  the spares. The worst path is in the register port in the north band, and
  the cause was not traced beyond the moved spares and a clock tree about
  18 ps later.
* The trial that chose the derivative's macro places did not show the
  released arrangement to be better than the relieving one (run record
  Compact derivative, trial at global routing, section What the record does
  not show).
* Nothing in the flow bounds the clock's latest late arrival, which
  ``check-clock`` takes as the insertion delay. Release 2.1 missed 350 ps
  with 354.2 ps, and release 2.2 of the same settings reads 337.3 ps.
* The reset bound cannot hold on ``rst_fabric_n`` to ``ahb_hreadyout``, whose
  1,100 ps output budget leaves 11 ps of a core period, so that path is false
  and untimed. Its delay was measured once, 169 ps at global routing of the
  compact derivative.
* Releases 1.3, 2.2 and 3.3 were signed off with ``--record`` runs, which
  wrote their record figures, and releases 3.3 and 1.3 again with the release
  bars. Release 2.2 has no run with the release bars, and no clean ``make
  signoff`` from a fresh checkout has been made on any of the three.
