1 GHz grade: placement and global routing
=========================================

The grade is release 1.1's patched sources synthesized at 1.000 ns and laid
out with the release's scripts and the settings in ``flow/grade_1g.mk``
(``make GRADE=1g``). Every run below started from the same synthesis
(75,988 cells, 26,103 registers, 40,994 um2 of cells and macros). The flow
estimated the clock missed by 55 ps on the west outputs ``upd_ready`` and
``rel_valid``, behind the synchronized core reset, and met it elsewhere by at
least 24 ps. Placement is judged with ideal clocks, the clock tree and global
routing with the flow's own estimates at the slow and fast corners. Detailed
routing refuses to start while global routing leaves an overflowing edge.

Runs
----

=====================  ==========  ===========  =========  ========  ===================================
Run                    Placement   Tree setup   Route      Overflow  Change
                       setup (ps)  / hold (ps)  setup /
                                                hold (ps)
=====================  ==========  ===========  =========  ========  ===================================
1g-first               +34.6       +45.4 / 9.7  +40.3 /    2         core one row above the south edge
                                                10.0
1g-iterations          same        same         +40.3 /    2         60 congestion iterations of the
                                                10.0                 router instead of 30 (route only)
1g-density-60          -11.1       n/a          +30.1 /    6         placement density 0.60 (probe)
                                                10.0
1g-m6-grid             +34.3       +27.4 / 9.7  +33.5 /    1         M6 straps back on their track
                                                10.0
1g-export-face         +45.8       +32.0 / 9.5  +25.3 /    3         soft blockage on the export
                                                10.0                 macros' pin face
1g-density-70          +58.1       n/a          +40.4 /    4         placement density 0.70 (probe)
                                                10.0
1g-m4-5                +45.8       n/a          +26.8 /    1         M4 capacity adjustment 5%
                                                10.0
1g-m4-0                +45.8       same         +27.8 /    0         M4 capacity adjustment 0 (route
                                                10.0                 only, then the whole flow)
=====================  ==========  ===========  =========  ========  ===================================

The probes 1g-density-60 and 1g-density-70 ran in build folders of their own
and were removed. Their settings were not kept.

First placement
---------------

The first run routed globally with two edges one track over, and setup at
+40.3 ps::

   violation type: Horizontal congestion
     comment: capacity:19 usage:18 congestion:1
     bbox = (140.2200, 87.2100) - (140.7900, 87.7800) on Layer -
   violation type: Horizontal congestion
     comment: capacity:5 usage:6 congestion:1
     bbox = (192.0900, 150.4800) - (192.6600, 151.0500) on Layer -

Both were in the first routing, before any repair. Sixty congestion
iterations instead of thirty left the two edges as they were, and neither
density probe helped. The overflow moved between a few edges from run to run,
so it was read from its cause.

M6 straps off their track
-------------------------

The review of the grade's specification found that the grid places its
straps from the core edge while the tracks count from the die origin. With
the core 0.270 um up, the horizontal M6 straps moved to 0.398 to 0.430 um and
blocked tracks 6 and 7 of every group instead of the middle track alone,
3.4% of the M6 capacity over the logic. The grid now sets the M6 offset from
the core edge so that the straps keep their track (0.130 um in the grade,
0.144 um in the 900 MHz part), and the M6 straps over the macros count their
groups from the core straps. The M6 overflow beside the export macros went to
one edge.

The remaining edge
------------------

Every placement left one or two M4 edges over in the gcells of the M5 strap
column at x = 140.2 to 140.8 um, 3 um above bank 2's record macro. The nets
through it are the close record registers of the south banks, running along
the spine edge to the logic in the middle (bank 3's ``cl_record`` flops at x
= 160 to 170 um feed gates at 107 to 122 um), a leaf clock net and a few
scan links::

   _024262_ (3): _091885_/A1@(113.292,87.21) u_bank_3.cl_record[5]/QN@(160.866,82.62) ...
   _024409_ (3): _094386_/A1@(107.892,87.21) u_bank_3.cl_record[152]/QN@(159.786,85.32) ...
   comment: capacity:16 usage:17 congestion:1

The gcell's own M4 tracks are cut at both its edges by the via pads of the
strap column on the two rails, which the router already counts as
obstructions. The platform's 15% capacity adjustment counts the same loss a
second time, as the 900 MHz part found on M5 and M6 (run record Channel mouths
and the first routed pass). At 5% the edge was still one track over, and with
no adjustment on M4 the routing has no overflow at +27.8 ps. The grade's
settings take nothing off M4. The detailed router is the check on that
setting, and must end with no marker.

The soft blockage on the export macros' pin face (3 um) stays in the
settings. It cleared the M6 edge beside the export macros, where the stream's
data multiplexers meet the macros' write data.

Closure by class
----------------

Run 1g-m4-0 went on through detailed routing (0 markers), finishing and the
timing ECO, which found nothing to fix (+29.5 ps setup at the slow corner and
+3.0 ps hold at the fast corner, by the flow's own report). ``make
measure-grade`` on its final database (run measure-1g-final, the same
loading as run measure-1g) finds no failing endpoint in any class, mode or
corner. The worst path of each class at the slow corner in ``func``, from a
session with the same loading outside the make target, against release 1.1 at
1.000 ns (run measure-1g):

=====================  ===========================  ============================
Class                  Release 1.1 at 1.000 ns      Grade, run 1g-m4-0
                       (failing, worst ps)          (worst ps)
=====================  ===========================  ============================
Sweeper decision       38, -42.7                    +45.6
Wheel                  35, -29.4                    +29.5
Bank queue             22, -20.5                    +72.0
Merge and forwarding   2, -12.4                     +29.2 or better
Other                  11, -23.9                    +29.2 or better
West outputs           0, +0.1                      +59.4
West inputs            0, +9.5                      +29.2
Macro writes           0, +24.8                     +139.5
Macro reads            0, +38.9                     +103.8
Reset ports            0, +44.6                     +104.4
East inputs            0, +73.3                     +122.9
Crossings              0, +78.2                     +192.4
``time_now``           0, +139.3                    +147.7
=====================  ===========================  ============================

The worst path of the grade is now a west input (``upd_data[41]`` to
``u_ingress.timestamp_pin[14]``, +29.2 ps), and the sweeper, wheel and bank
queue classes closed by sizing and SLVT after the new synthesis, with 4.15% of
the cells in SLVT. The west outputs, which the grade's synthesis estimated at
-55 ps behind the synchronized core reset, have +59.4 ps, so no exception was
needed there. The first whole sign-off of this database, on the working tree
of commit 06922e3 (run signoff-1g-06922e3), passed every check but the
record, which had no row for the grade yet: setup +30.1 ps at SS and hold
+5.0 ps at FF, skew 33.2 ps, IR drop 1.03%, no router or rule violation.
