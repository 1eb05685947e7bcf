Whole sign-off of the closed layout
===================================

Run closure-7b9cc7f was ``make signoff SIGNOFF_ARGS=--record`` in the working
build at commit 7b9cc7f, with the frozen outline, the budget grid, the macro
gaps, the trunk routing, the 10 ps hold margin and the ECO stage. The layout
stages were reused from the runs of the same commit, and the sign-off command
ran whole (71 minutes with the project checks, on a shared machine)::

   SIGNOFF PASS fex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   N/A   record       22 figures were written to runs/signoff.csv, not compared

``record`` only writes with ``--record``, so this run made
``runs/signoff.csv`` and later runs are compared with it.

The ECO stage found one hold miss at the fast corner on extracted wires and
mended it with one buffer::

   before (ps)    fast   205.27   0.00   -5.59   -5.59
   added hold45246 BUFx4_ASAP7_75t_L
   after (ps)     fast   205.27   0.00    4.55    0.00
   router markers after the ECO 0
   result: repaired, no violations left

Figures
-------

====================================  ==============================  =====================
Figure                                closure-7b9cc7f                 Limit or goal
====================================  ==============================  =====================
Sign-off groups                       28 passed, none failed
Setup slack, worst mode and corner    +79.8 ps                        0
Hold slack, worst mode and corner     +6.5 ps                         0
Clock skew, sign-off                  34.6 ps                         80 ps
Mean clock arrival, clk_core, SS      323 ps
Static IR drop, VDD / VSS             0.91% / 0.68%                   2.5%
DRC, LVS, routing                     pass                            no marker
Power, workload                       131.8 mW                        none
Die                                   236.032 x 354.048 um            locked goals, pass
Wire length                           1,171,800 um
====================================  ==============================  =====================

Project checks
--------------

=====================  ============================================  =======
Check                  Result                                        Verdict
=====================  ============================================  =======
check-latency          6 cycles                                      PASS
check-reset-x          7 control outputs known after reset           PASS
check-scan             28 chains shifted through                     PASS
check-slvt             2.20% of instances                            PASS
check-utilization      51.90%                                        PASS
check-rules            618 trunk nets, none below M6; 0 of 513,558   PASS
                       shapes on reserved tracks; 43,930 padded
check-clock, SS        skew 77.6 ps, insertion 370.3 ps              FAIL
check-clock, FF        skew 54.7 ps, insertion 249.7 ps              PASS
=====================  ============================================  =======

The registers alone spread from 305.8 to 340.5 ps at SS. The macro clock pins
spread from 292.8 to 370.3 ps, and the latest is the bank 0 record macro in
the south-west corner. The flow hangs each macro clock pin on the nearest
ungated tree net that arrives 35 ps ahead of the mean register latency, and
in this tree the nearest such net for the corner macros was 110 to 140 um
away, with one buffer in the middle. The clock tree step already estimated
413 ps at that pin against 342 ps::

   cts: u_bank_0.u_record.u_macro        fed from clknet_7_3__f_clk_core     140.1 um away, 0 buffers beside it, at 413.0 ps against 342.3 ps

Run clock-feed
--------------

The fix asks a distant net to be earlier by 0.5 ps for each um of the branch
and repeats the branch every 40 um. Its first try placed a repeater at the
mouth of channel A beside the bank 1 record macro, and global routing ended
with one overflowing edge there, so the flow stopped before detailed routing::

   violation type: Vertical congestion ... capacity:8 usage:9 congestion:1
   bbox = (87.7800, 83.2200) - (88.3500, 83.7900)

A repeater that would land within 3 um of a macro now slides back along the
branch. Run clock-feed rebuilt the clock tree, routing and ECO on the same
placement (commit f6e3790). Global routing ended without overflow, the ECO
stage found nothing to fix, and ``check-clock`` passed::

   cts: u_bank_0.u_record.u_macro        fed from clknet_leaf_0_clk_core     141.7 um away, 0 buffers beside it, at 335.4 ps against 342.3 ps
   check-clock: flops from 305.6 to 340.6 ps
   check-clock: macros from 297.3 to 342.2 ps
   PASS skew: 44.9 ps within 80 ps at SS
   PASS insertion: 342.2 ps within 350 ps at SS
   PASS skew: 30.0 ps within 80 ps at FF
   PASS insertion: 224.8 ps within 350 ps at FF

==========================  ===============  ==========
check-clock                 closure-7b9cc7f  clock-feed
==========================  ===============  ==========
Skew, SS                    77.6 ps          44.9 ps
Insertion, SS               370.3 ps         342.2 ps
Skew, FF                    54.7 ps          30.0 ps
Insertion, FF               249.7 ps         224.8 ps
Latest macro pin, SS        370.3 ps         342.2 ps
==========================  ===============  ==========

The insertion keeps 7.8 ps of margin at SS. The registers themselves reach
340.6 ps, about 20 ps later than in clean-92db7fd, because the tree of this
placement has fewer ungated nets (258 against 311) and more levels.
