Hand-off views
==============

The views were written by ``make views`` from a copy of an earlier routed
database of the frozen RTL (``6_final.odb``, 235.008 by 352.512 um, 112,988
routed nets). The copied build folder had other content stamps, so make was
kept from redoing the layout with ``-o`` on the database files::

   make views -o build/backend/results/asap7/fex/base/6_final.def \
              -o build/backend/results/asap7/fex/base/6_final.gds

The whole target took 3 min 27 s with two threads, and the abstract with its
check 25 s.

Cause
-----

The abstract came from the layout tool's own writer with its option to bloat
every occupied layer into one rectangle over the block. That rectangle lay on
M6 and M7 too, so no reserved track was open to the chip router. The same
abstract gave ``VDD`` and ``VSS`` on M8 only as 0.04 um stubs at the die
edges, and obstructed M8, M9 and the threshold-voltage layers over the whole
block. The SDC views were copies of ``constraints/``, which source the budget
helper of the sign-off command, and one SPEF stood for all corners. From the
former abstract::

   OBS
     LAYER M6 ;
      RECT  0 -0.023 235.008 352.512 ;
     LAYER M7 ;
      RECT  0 -0.023 235.008 352.512 ;

Fix
---

``flow/abstract.tcl`` writes the abstract from the database. It takes the
M6 and M7 track grids, reserves every fourth track from the first, and keeps a
band of 0.048 um on each side of each reserved track open (half the 0.032 um
wire and the 0.032 um spacing). The pattern is carried on by one band past the
east and north edges, where the next slice's first track reaches 0.032 um
into the block. The first M7 strips from the west edge, and the last two
before the east edge, read::

     LAYER M7 ;
       RECT 0.064 0 0.224 352.512 ;
       RECT 0.32 0 0.48 352.512 ;
       ...
       RECT 234.56 0 234.72 352.512 ;
       RECT 234.816 0 234.976 352.512 ;

The reserved tracks lie at x = 0.016, 0.272, ... 234.768 um, and the next
slice's first one at 235.024 um. Each strip covers exactly the three block
tracks between two reserved ones (for example 0.064 to 0.224 um, the wires of
the tracks at 0.080, 0.144 and 0.208 um), so the open bands run from 0.224 to
0.320 um, and so on. M6 has the same strips in y, up to ``RECT 0 352.32 235.008
352.48``. The supplies are now their straps::

     PIN VSS
       DIRECTION INOUT ;
       USE GROUND ;
       PORT
         LAYER M9 ;
           RECT 11.504 -0.009 23.504 352.359 ;
           ...
         LAYER M8 ;

The script looked at 3,481,916 shapes of wires, special wires and pins and
found none inside an open band, so no obstruction of its own had to be added
there.

``check-abstract`` reads the abstract with the routed DEF and the technology
LEF, and the LEF view is kept only when it passes. ``flow/extract.tcl``
extracts the database once with the platform's rules (20 s) and writes the
result under each corner's name. ``flow/views_sdc.tcl`` reads each mode's
constraints after the tree with SS, TT and FF loaded, writes them, and drops
the library name that the writer puts on each port driver.
``check-plain-sdc`` then reads the file with only SDC commands defined.
``flow/views.tcl`` writes each corner's Liberty in a session of its own.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - M6 / M7 obstruction rectangles
     - 1 / 1, whole block
     - 1,377 / 918 strips
   * - Open bands on M6 / M7
     - 0 / 0
     - 1,378 / 919
   * - M8 supply pin shapes, ``VDD`` / ``VSS``
     - 70 / 70 edge stubs
     - 35 / 35 straps
   * - M9 supply straps, ``VDD`` / ``VSS``
     - 4 / 5
     - 4 / 5
   * - Obstructions on M8, M9 and implant layers
     - whole block
     - none
   * - ``check-abstract``
     - FAIL track, supply
     - PASS
   * - ``check-plain-sdc`` on ``fex_func.sdc``
     - FAIL, ``source`` is no SDC command
     - PASS, 6,597 commands
   * - SPEF
     - one file
     - one for each of SS, TT and FF

The former abstract failed the new check as follows::

   OBS: M6 0.0 -0.023 235.008 352.512 covers the reserved track at 0.016 um
   OBS: M7 0.0 -0.023 235.008 352.512 covers the reserved track at 0.016 um
   FAIL track: 2 of 278 rectangles on M6 and M7 reach into a reserved track's open band
   FAIL supply: VDD: 0 straps on M8, 4 straps on M9
   FAIL supply: VSS: 0 straps on M8, 5 straps on M9
   PASS side: signal pin shapes, 223 west, 259 east, 180 north

The new one passed::

   PASS track: none of 2295 rectangles on M6 and M7 reaches into an open band
   PASS cover: M1, M2, M3, M4, M5, M6, M7 obstructed outside the open bands
   PASS supply: both supplies have M8 and M9 straps as pins
   PASS side: signal pin shapes, 223 west, 259 east, 180 north

The written SDCs give every port budget against one register clock pin for
each clock, the one nearest the mean arrival at all three corners:
``u_ingress.g_slot[1].value[0]$_DFF_P_/CLK`` for ``clk_core`` and
``u_ahb_slave.core_write_data[7]$_DFF_P_/CLK`` for ``clk_fabric``, in both
modes. Read in OpenSTA 3.1.0 with the final netlist, the TT cells and the TT
SPEF, without the helper, they gave no warning on the constraints and these
slacks:

====== ============ ===========
Mode   Setup (ps)   Hold (ps)
====== ============ ===========
func   +213.3       +5.5
shift  +878.7       +13.1
====== ============ ===========

The Liberty views came out equal to the former ones apart from their header,
since those were already written one corner a session without port drivers.
The clock-to-output of ``exp_tvalid`` at the smallest load and slew is
452.6 ps at SS, 343.2 ps at TT and 282.8 ps at FF. ``make check-cases`` gave
the expected verdict in all 25 cases, the 10 new abstract and SDC cases
among them (73 s).

Not checked
-----------

No chip-level router was run over the abstract, so the open bands are shown
in the LEF and by ``check-abstract`` only. The three SPEF files hold the same
values, because the kit has one extraction rule set. The Liberty views hold
the ``func`` mode alone. The layout tool warns that the timing model leaves
out exceptions with ``-through`` or ``-to`` (here the false path from the
reset pins to the outputs and the bounds between the two clocks), so the
model may be tighter than the block where they apply. The sign-off command was not run on these views.
