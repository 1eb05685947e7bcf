Second sign-off and the port buffers
====================================

The run route-ports added a buffer at each port that the scan stitching left
wired to logic, four buffers ahead of the fabric reset synchronizer, and
shift-mode hold budgets on the scan inputs in the flow. It was placed from a
new synthesis. The whole sign-off was stopped after 45 minutes, in the DRC
deck, before routing, drc, sdc, goals and record had reported.

What the run showed
-------------------

The bench compiled again, so coverage, mutants, gatesim and power passed. The
removal check of the fabric reset now passes at every corner. Four new
faults came from the changes of this run and of the grid::

   fail undriven: 57 undriven nets and pins not listed under [[allow]] what = "undriven":
        hold21447.A, hold29955.A, hold29976.A, hold30003.A, port_buffer_scan_en.A and 52 more
   fail hold/shift/FF: -0.006765 ns (at least 0), scan_in[0] to u_ahb_slave.core_write_data[17]$_DFF_P_/SI
   fail slew/func/SS: 4 pins over; worst rebuffer6935/A 0.3321 ns (at most 0.32)
   error drop/VDD: power.sources: ['M9', 35.504, 45.256] lies on no wire of VDD

The port buffers had moved each port onto a new net, so the written netlist
named two nets after the port, and they fought. The buffers now keep the
port on its own net and move the logic. The flow timed the scan inputs
against the functional mean clock arrival, which read about 12 ps better than
sign-off, so their hold budget now starts 20 ps early. Repair keeps 10% from
the slew and capacitance limits. The grid now centres each 12 um M9 strap on
its pad, so the feed points were moved onto the straps, 4 um apart across
them.

The check ``rtl`` found ``upd_ready``, ``rel_valid`` and 18 registers of the
ingress and release port different from the RTL. The check ``equiv``, which
compares the layout with the synthesized netlist, passed, so the netlist of
that run was older than the RTL.

=========================  ===================  ===================
Figure                     route-first          route-ports
=========================  ===================  ===================
Setup slack, func SS       +62 ps               +79 ps
Hold slack, func FF        +1.6 ps              +1.1 ps
Worst hold or removal      -32 ps (removal)     -6.8 ps (scan_in)
Register latency, SS       275 to 309 ps        288 to 325 ps
Electrical                 28 unbuffered ports  4 slew pins
=========================  ===================  ===================

