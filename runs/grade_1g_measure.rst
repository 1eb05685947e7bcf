Release 1.1 timed at 1 GHz
==========================

The 1 GHz speed grade starts from release 1.1's routed database, timed with
the core clock at 1.000 ns and every other constraint unchanged (the
specification, section 1 GHz speed grade). This record lists the
endpoints that fail there, sorts them by class and gives the cause of the
worst paths of each class.

Run measure-1g
--------------

The database is release 1.1, the build of commit f814ff5
(``build/eco1/backend/results/asap7/fex/eco/6_final.odb``), read with the
flow's parasitics beside it (``6_final.spef``) and the kit's Liberty of the
platform copy that the flow used. The constraints are the grade's copies of
``constraints/func.sdc`` and ``constraints/shift.sdc``, which set the core
period to 1000 ps ahead of the project's own lines, so the crossing and reset
bounds follow it. Clocks are propagated. Each of the four sessions (SS and FF,
func and shift) loads one corner alone, at 4 threads, two sessions at a
time::

   make -j 2 measure-grade MEASURE_LAYOUT_DIR=<release build>/eco1/backend/results/asap7/fex/eco \
     MEASURE_PLATFORM=<release build>/fex/platform/asap7

The Makefile did not yet include ``mk/timing.mk`` at the time, so the run read
it with a second ``-f mk/timing.mk``. The four sessions took 23 s together.
Results are in ``build/measure_1g/MODE-CORNER/`` (``endpoints.tsv``,
``summary.tsv``, ``paths.rpt``).

Each session lists the worst path of every endpoint with negative setup or
hold slack and classifies it. It then searches again from the macro outputs,
from each port group and across the clocks, so that an endpoint whose worst
path belongs to one class is also listed under a macro, port or crossing class
where such a path misses too. The list is checked against the timer's own
count of failing endpoints, and the session stops if the two differ.

Classes are taken in this order, and the first that fits is used:

=================  ==========================================================
Class              Path
=================  ==========================================================
hold               any hold miss
crossing           between ``clk_core`` and ``clk_fabric``, or from ``rst_core_n`` or ``rst_fabric_n``
west_port          from or to ``upd_*`` or ``rel_*``
east_port          from or to ``exp_*``
time_now_port      from ``time_now``
macro_read         from an SRAM macro output
macro_write        to an SRAM macro input
merge_forward      to the write register, write buffer, close and insertion registers, event registers, hazard unit or their clock gates in ``u_bank_N``
bank_queue         to ``u_bank_queue_N``
sweeper            to ``u_sweeper``
wheel              to ``u_wheel``
other              anything else, listed by name
=================  ==========================================================

Results
-------

Failing endpoints and worst slack (ps). Setup fails only at SS in func mode.

=================  ===========  ===========  =========  ==========
Class              SS func      SS shift     FF func    FF shift
=================  ===========  ===========  =========  ==========
sweeper            38 / -42.7   0            0          0
wheel              35 / -29.4   0            0          0
bank_queue         22 / -20.5   0            0          0
merge_forward      2 / -12.4    0            0          0
other              11 / -23.9   0            0          0
macro_read         0            0            0          0
macro_write        0            0            0          0
west_port          0            0            0          0
east_port          0            0            0          0
time_now_port      0            0            0          0
crossing           0            0            0          0
hold               0            0            0          0
Total (setup)      108          0            0          0
=================  ===========  ===========  =========  ==========

The total negative slack at SS in func mode is -681.2 ps. The worst slack of
each session is -42.7 ps (SS func), +78.2 ps (SS shift, the crossing bound),
+99.7 ps (FF func) and +515.9 ps (FF shift). Hold is +16.1 ps at SS and
+7.2 ps at FF. No hold check in this design depends on the core period,
because the crossings and reset inputs have none.

The same loading with the release constraints (1.111 ns) gives +68.3 ps, the
figure of the release's ECO report, and 108 endpoints under 111 ps, which are
exactly the 108 that fail here. A session that extracted the parasitics afresh
with the kit's rules gave the same 108 endpoints and slacks. Note that sign-off
gave +72.3 ps for release 1.1 (run clean-f814ff5), so an endpoint within
about 4 ps of zero can fall on the other side there.

The classes with no failing endpoint are close. The worst slack of each at SS
in func mode, from a separate session with the same loading:

======================================  ==========  ==================================================
Paths                                   Slack (ps)  Worst path
======================================  ==========  ==================================================
West outputs                            +0.1        ``u_reset_sync_core.second_stage`` to ``upd_ready``
West inputs                             +9.5        ``upd_data[157]`` to ``u_ingress.key_pin[77]``
Macro writes                            +24.8       ``u_bank_queue_5.head_index[2]`` to ``u_bank_5.u_state.u_macro/addr_in[0]``
Macro reads                             +38.9       ``u_bank_5.u_record.u_macro/rd_out[129]`` to ``u_bank_5.wr_entry[197]``
Reset ports                             +44.6       ``rst_core_n`` to ``u_bank_queue_3.write_index[1]``
East inputs                             +73.3       ``exp_tready`` to ``u_export_stream.next_valid_q``
Crossings, fabric to core               +78.2       ``u_ahb_slave.core_address[6]`` to ``u_core_registers.core_read_data[27]``
time_now                                +139.3      ``time_now[14]`` to ``time_now_pin_q[14]``
======================================  ==========  ==================================================

At 1.000 ns, 2,116 path ends lie within 111 ps of failing, so a new
implementation must hold far more than these 108 endpoints.

Worst paths and causes
----------------------

Every worst path is cell delay over a deep cone. Wire delay on the data path is
3 to 24 ps, and no net there is long. Every one also loses 31 to 56 ps to clock
skew, because the launching flops sit at the late end of the tree (330 to
356 ps insertion) and the capturing ones at the early end (297 to 312 ps). The
clock reconvergence credit gives 16 to 37 ps of that back.

=================  =====  ==========  ==========  ======  ==========  =====
Path (slack, ps)   Cells  Cell delay  Wire (ps)   Fanout  Skew (ps)   SLVT
=================  =====  ==========  ==========  ======  ==========  =====
sweeper -42.7      33     957.4       2.6         3       -50.8       32
wheel -29.4        33     965.4       3.2         3       -39.4       32
other -23.9        31     962.2       2.9         4       -41.2       2
bank_queue -20.5   31     923.7       7.8         6       -56.3       25
merge_fwd -12.4    23     925.7       23.8        21      -38.4       2
merge_fwd -5.8     19     802.9       8.6         14      -133.3      0
=================  =====  ==========  ==========  ======  ==========  =====

Cells and cell delay (ps) count the launching flop and its clock-to-output.
Fanout is the largest on the data path, and SLVT is the number of SLVT cells
on it.

**Sweeper.** The worst endpoints are the reinsert deadline
(``out_deadline_q <= time_now + decide_span_q``), whose 32-bit add was
synthesized as a ripple-carry chain of 30 ``MAJx2`` cells at about 28 ps
each::

   2    1.5   17.4   27.9  734.4 v _113506_/Y (MAJx2_ASAP7_75t_SL)
   2    1.5   18.8   27.8  762.2 v _113508_/Y (MAJx2_ASAP7_75t_SL)
   ...
   1    0.6   14.5   23.6 1316.0 v _120096_/Y (XOR2x1_ASAP7_75t_SL)
                              -42.7   slack (VIOLATED)

Thirty of the 38 endpoints are ``decide_span_q``, the smaller of the idle and
active time left. Its 32-bit compare drives the select through a ``MAJx3`` of
fanout 17 and an ``INVx8`` of fanout 19, 31 levels in all (-12.9 ps). Both
were sized for 1.111 ns. Synthesis at 1.000 ns should give a parallel-prefix
adder and a faster compare. SLVT has little left to give here, because the
adder cells are already SLVT.

**Wheel.** The due deadline (``due_deadline_q <= flow_time_q + flow_span_q``)
is the same ripple-carry adder (-29.4 ps). The other 32 endpoints are
``flow_span_q``, where the profile select fans out to 42 loads and feeds two
32-bit compares in series (fin against active, then idle against that
minimum)::

  42   27.2   72.0   39.3  540.6 ^ rebuffer10356/Y (INVx5_ASAP7_75t_L)
  34   25.3   34.5   31.9  915.1 ^ rebuffer10726/Y (BUFx12f_ASAP7_75t_L)
                              -12.2   slack (VIOLATED)

Synthesis at 1.000 ns is the first step. If the chained compares still miss,
the RTL can compare the three limits in parallel and select once.

**Bank queue.** All 22 endpoints are entry values and tail deltas in banks 3,
4, 5 and 7, reached from ``tail_bytes`` through the tail merge add
(``merged_bytes = tail_bytes + update bytes``). The upper 24 bits of that
40-bit add are an increment, built as a chain of ``OR2``, ``OR3``, ``OR4`` and
``OR5`` cells, ahead of the write-entry select (31 levels, -20.5 ps). It has
the largest skew of the set (-56.3 ps). Synthesis at 1.000 ns is the fix.

**Merge and forwarding.** Two endpoints fail. The write register path
(``u_bank_0.u_hazard.write_was_valid`` to ``u_bank_0.wr_entry[24]``, -12.4 ps)
runs through the forward select, whose nets carry 12, 15 and 21 loads, and on
into the byte add. Its cells are mostly LVT, so sizing and SLVT can close it.
The other is the clock gate check of ``u_bank_5.u_buffer0_gate``
(-5.8 ps), from the queue head index::

   1    8.1  108.6   78.7 1159.3 ^ _123758_/Y (AO332x1_ASAP7_75t_L)
                      -57.1 1156.2   library setup time
                              -5.8   slack (VIOLATED)

The gate's clock pin sits 133 ps above the launching flop in the tree, as a
clock gate's does, and a weak ``AO332x1`` drives its enable over 8.1 fF at
109 ps slew, which raises the gate's setup to 57 ps. Sizing the driver and
placing the gate near its enable logic will close it.

**Other.** Ten endpoints are the stale-count sums in ``u_core_registers``
(``stale_pair`` and ``stale_quad``, -23.9 ps). They are ripple-carry adds of
the same kind as the sweeper's, with 18 ``MAJx2`` cells, but in LVT, so
synthesis at 1.000 ns and SLVT both help. The last is
``u_ingress.credit[4][3]`` (-14.7 ps), the bank credit check, whose nets
carry 8, 18, 20 and 21 loads through LVT cells. Sizing and SLVT suit it. No
endpoint was left unparsed.

Closing the grade
-----------------

Most of the misses are adders and compares that synthesis built for
1.111 ns. The grade is therefore synthesized at 1.000 ns first, as the
specification sets out, and the RTL is changed only where a report after that
shows a path that placement and sizing cannot close. The LVT paths of the
merge select, the credit check and the clock gate enable are for sizing and
SLVT (release 1.1 has 2.16% SLVT against the 35% limit). The tree spends its skew against
the late-launching flops of every failing path, so the new clock tree should
be checked for that skew on these groups. The west outputs (+0.1 ps), the
west inputs (+9.5 ps) and the macro writes (+24.8 ps) have the least margin of
the classes that pass, and a new placement must keep the west pin flops and
the bank address logic where they are now.

Not run or not classified
-------------------------

* The TT corner was not timed.
* The sign-off command was not run at 1.000 ns. The sessions use its
  ``at_mean_arrival`` through the constraints, and nothing else of it.
* The margins of the classes that pass, the total negative slack and the
  near-miss count come from separate sessions with the same loading, not from
  ``make measure-grade``.
* The release's ``6_final.sdc`` named beside the database is not in the ECO
  folder. The sessions read the grade's constraint copies, so it was not
  needed.
* Eleven endpoints are classed as other. They are named above, and every one
  is in ``build/measure_1g/func-SS/endpoints.tsv``.
