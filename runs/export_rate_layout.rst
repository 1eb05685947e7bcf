Layout runs of releases 1.3, 2.2 and 3.3
========================================

Records that waited in the export macros left at one per 2.17 cycles behind a
held stream, against one per two in the specification (section Throughput).
``eco/export_rate_rtl.patch`` gives the head read priority over a gather write
in the cycle that beat 1 leaves. It adds one term to the gather valid register
and one gate, so all three parts were built again from synthesis on the
patched sources with unchanged settings, each at four threads in its own build
folder, side by side (runs rate-base, rate-1g and rate-compact). Synthesis,
placement, the tree, routing and the timing ECO took about 30 minutes for each.

Bench case
----------

``export_rate`` (``eco/export_rate_bench.patch``) holds the stream until 64
records wait and counts the records and releases in the 1,600 cycles after
``exp_tready`` rises. ``make bench-test-first`` built it on the RTL before the
patch:

.. code-block:: text

   BENCH FAIL export rate: 739 records left in 1600 cycles, at least 800 required
   BENCH FAIL export rate: 736 releases in 1600 cycles, at least 796 required
   bench-test-first: export_rate fails before eco/export_rate_rtl.patch, as it must

With the patch the case counts 800 records and 797 releases. The twelve bench
runs took 5.0 s together, against 4.7 s before the case was added.
``make export-rate-mutants`` killed all twelve mutants of the changed lines.

Layout
------

Every part reached detailed routing with no global-routing overflow and met
timing at the timing ECO. The ECO figures are the flow's own, with the hold
margin of 5 ps:

================  ============  ============  ============  ==========  ================
Part              GR setup      ECO setup     ECO hold      ECO cells   Design area
================  ============  ============  ============  ==========  ================
900 MHz part      +61.8 ps      +70.8 ps      +5.1 ps       7 added     46,995 um2
1 GHz grade       +39.3 ps      +45.5 ps      +5.8 ps       none        47,077 um2
Compact           +76.4 ps      +87.3 ps      +6.4 ps       10 added    47,368 um2
================  ============  ============  ============  ==========  ================

The releases' final DEF checksums are in ``eco/release-1.3.sha256``,
``release-2.2.sha256`` and ``release-3.3.sha256``.

Clock skew with OCV
-------------------

``check-clock`` now takes the skew over register pairs that a data path joins,
late arrival at one pin against early at the other, less the CRPR of their
shared tree. On release 1.3 at SS the worst pair is a setup pair into a state
macro:

.. code-block:: text

   check-clock: setup skew 66.4 ps, launched at u_core_registers.init_row[0]$_DFF_P_/CLK and captured at u_bank_7.u_state.u_macro/clk (80.1 ps less 13.8 ps CRPR), 6407 capture pins searched
   check-clock: the timer's skew on that path is 96.4 ps
   check-clock: hold skew 63.7 ps, launched at u_bank_7.u_state.u_macro/clk and captured at u_sweeper.g_port[0].row_q[2]$_DFF_P_/CLK (77.4 ps less 13.8 ps CRPR), 25297 capture pins searched
   check-clock: the timer's skew on that path is -99.2 ps

The timer's setup figure is the check's plus the 30 ps setup uncertainty. Its
hold figure, -99.2 ps, is -(77.4 + 13.8 + 8.0): it adds the CRPR where the
check takes it off. The timer's ``report_clock_skew`` named a clock gate's
enable check as the worst setup pair (171.6 ps with uncertainty), because a
gate takes its clock early in the tree, so its worst figure is not used. The
spread of the midway arrivals, the old figure, was 50.3 ps on the same
database.

The SRAM clock pins sit on the leaf level of the register tree but arrive up
to 17 ps ahead of the flops (258.6 against 275.5 ps midway at SS), and the
worst pairs of every part join a macro with a flop.

Sign-off
--------

Each part was signed off with ``signoff run CONFIG --record``, one at a time,
while that part's project checks ran beside it, which made the runs slower
(2,492 s for release 1.3).

==========================  ==================  ==================  ==================
Figure                      1.3                 2.2                 3.3
==========================  ==================  ==================  ==================
Run                         record-base-rate    record-1g-rate      record-compact-rate
Verdict                     SIGNOFF PASS, 28    SIGNOFF PASS, 28    SIGNOFF PASS, 28
Setup slack                 +77.2 ps            +50.8 ps            +93.6 ps
Hold slack                  +5.8 ps             +7.4 ps             +4.3 ps
Power                       134.1 mW            148.7 mW            134.3 mW
IR drop, worst rail         1.10% (VDD)         1.14% (VDD)         0.83% (VDD)
Bench export rate           800 in 1,600        800 in 1,600        800 in 1,600
==========================  ==================  ==================  ==================

Project checks
--------------

``make grade-checks`` on each part's databases, and ``make GRADE=compact
check-spares``:

=============================  ================  ================  =======================
Check                          1.3               2.2               3.3
=============================  ================  ================  =======================
Clock skew, SS / FF            66.4 / 48.2 ps    64.1 / 46.8 ps    72.7 / 45.5 ps
Insertion, late, SS / FF       332.2 / 223.7 ps  337.3 / 221.0 ps  357.2 (fail) / 228.1 ps
SLVT share                     2.92%             4.49%             2.70%
Utilization, placed            52.02% (fail)     52.05% (fail)     58.08%
Spares                         none              none              855, 33.18 um
Scan, latency, reset, rules    pass              pass              pass
=============================  ================  ================  =======================

Release 3.3's latest late arrival is at ``u_bank_6.buffer_younger[235]``,
whose clock passes a bank clock gate at the leaf level of the main tree and
then three more buffer levels:

.. code-block:: text

   215.8 ^ clkbuf_leaf_2_clk_core/Y (BUFx6f_ASAP7_75t_SL)
   242.3 ^ u_bank_6.u_wr_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
   269.9 ^ clkbuf_0__029171_/Y (BUFx6f_ASAP7_75t_SL)
   306.1 ^ clkbuf_2_0__f__029171_/Y (BUFx6f_ASAP7_75t_SL)
   347.2 ^ clkbuf_leaf_4__029171_/Y (BUFx8_ASAP7_75t_SL)

(late arrivals at SS along the launch clock of a neighbouring register behind
the bank's write gate, from the same database). Release 3.2 read 332.0 ps
with the same settings. Nothing in the flow bounds the late arrival, so the
figure stands in ``signoff/pending``.

The hand-off views were written for all three releases (``make views``), and
the abstract and plain-SDC checks passed on each.

Release bars
------------

Run release-compact-rate, ``signoff run signoff/fex_compact.toml --release``
on the same database after the record run, gave SIGNOFF PASS fex_compact: 29
passed, with the release bars, nothing unrun and the record compared (25 of 25
items). It took 3,132 s, because a CI run from a fresh clone shared the
machine (16 steps passed, 0 failed, 1,342 s). Its figures equal those of
record-compact-rate.

Run release-base-rate, ``signoff run signoff/fex.toml --release`` on release
1.3's database, gave SIGNOFF PASS fex: 29 passed in the same way (record 25 of
25, 2,285 s, with the mutants of the export rate patch running beside it), with
the figures of record-base-rate. No run with the release bars was made on
release 2.2.

Not run
-------

No clean ``make signoff`` from a fresh checkout was made on these releases.
