First sign-off of the routed layout
===================================

The whole sign-off ran on the layout of the run route-first, with both modes
and three corners. It took 73 minutes on a shared machine, most of it in the
DRC deck (173 of 864 windows) and the tiled routing check::

   SIGNOFF FAIL fex (not signed off): 14 passed; failed: bench, coverage, mutants, gatesim,
   structure, crossings, routing, power, ir, drc, slack, electrical, sdc, goals, record

Timing
------

Setup and hold are met in both modes at every corner, except the removal
check of the fabric reset synchronizer in shift mode. There the reset pin is
timed as data against ``clk_fabric``, whose tree is short::

   fail removal/shift/SS: -0.032245 ns (at least 0), rst_fabric_n to
        u_reset_sync_fabric.first_stage$_DFF_PN1_/SETN; 2 of 4 endpoints miss

=========================  ==========  ==========  ==========
Figure (func)              SS          TT          FF
=========================  ==========  ==========  ==========
Worst setup slack          +62 ps      +414 ps     +534 ps
Worst hold slack           +11.8 ps    +5.0 ps     +1.6 ps
Register clock latency     275-309 ps  213-241 ps  181-206 ps
Register skew              34 ps       28 ps       25 ps
=========================  ==========  ==========  ==========

The clock latencies are those of the register sinks that sign-off lists, and
leave out the SRAM pins, which the flow put at 306 to 322 ps at the slow
corner. The check ``clocks`` passed all 16 items.

Failures by class
-----------------

==============  =========================================================  ================================
Class           Finding                                                    Action
==============  =========================================================  ================================
bench           the testbench did not compile, so coverage, mutants,       testbench, outside the layout
                gatesim, power, ir and goals could not run
structure       10 unread inputs, ``upd_data[79:71]`` and                  listed under ``[[allow]]``
                ``ahb_htrans[0]``
crossings       2,992 crossings had no ``[[crossing]]`` entry              six entries written
routing         7 markers on M4 at the seams of the stacked state macros   macro placement needs a gap
                and of the stacked export macros
drc             M9.W.5 (M9 at most 2 um wide) on all 9 of the 12 um        power grid needs split straps
                M9 straps
slack           shift-mode removal at the fabric reset synchronizer,       4 buffers ahead of its SETN pins
                -32 ps
electrical      28 ``scan_out`` ports driven straight from logic           a buffer at each output port
sdc             ``scan_in`` had input delays in functional mode            constraints, since changed
record          ``runs/signoff.csv`` has no row yet                        needs a ``--record`` run
==============  =========================================================  ================================

IR drop was not judged, because the workload could not run. The flow's own
grid analysis, with its default feed and without the SRAM powers, gave
22.0 mV on VDD and 29.4 mV on VSS against the limit of 15.75 mV. The drop with
the bump feed of the configuration is therefore still open.
