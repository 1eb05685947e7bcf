Abstract and layout at the block edges
======================================

Release 1.1's layout reaches past the south edge of the outline. The VSS rail
of the first row is centred on the edge because the core area equals the die
area, and the via stacks from that rail and the VSS M5 straps that start on it
reach below it as well. The M9 supply straps and their pins end 0.009 um below
the edge. The abstract obstructs M1 to M5 exactly to the outline, so it does
not show the rail, the stacks or the M5 straps (integration notes, section
Block edges). The 1 GHz grade moves its core one row up so that every shape
lies inside the outline (the specification, section 1 GHz speed grade).

The abstract check
------------------

``check-abstract`` now reads the whole routed DEF and finds the shapes that lie
past the outline on every layer. It reads the special wires with their vias
(from the DEF's ``VIAS`` section and from the technology LEF), the routed
wires with their half-width end extension, ``RECT`` patches and vias, the pins
at their placement and orientation, and layer blockages and fills. Special
wires have no end extension. It also reads every PIN port and OBS rectangle
of the abstract against the macro ``SIZE``. A DEF or LEF construct that the
check does not read (a polygon, a wire style, a section such as ``STYLES``,
or a file that ends before ``END DESIGN``) stops it with a FAIL line.

Each layer that has shapes past an edge is printed with its count, its worst
distance and the owner of the worst shape, and the rule ``outline`` fails.
The check then compares the layout with the abstract at each edge: the signal
pin shapes that touch the edge, and, per layer, the worst distance past the
edge. The rule ``edge`` fails where they differ.

A release that keeps a known fault lists it with ``--known-outside
EDGE:LAYERS:DISTANCE``, once for each group of layers. A layer on a listed
edge that lies past it by no more than the listed distance is printed as
``known, listed``, and the rule's line starts with ``KNOWN``, not ``PASS``.
Anything past the listed distance, on another layer or on another edge
fails, and so does a listed layer with nothing past that edge. Release 1.1's
views take::

   --known-outside south:M1,V1,M2,V2,M3,V3,M4,V4,M5:0.023 --known-outside south:M9:0.009

which is the value ``south:M1,V1,M2,V2,M3,V3,M4,V4,M5:0.023 south:M9:0.009`` of
the make variable ``ABSTRACT_KNOWN_OUTSIDE``.

Run abstract-edges-f814ff5
--------------------------

The layout is release 1.1, the build of commit f814ff5
(``build/eco1/backend/results/asap7/fex/eco/6_final.def``). The abstract was
written from ``6_final.odb`` of the same build by ``flow/abstract.tcl``, as the
views target does, into ``build/backend/views/work/fex.lef``. The strict check
(no listed fault) was run with::

   python3 scripts/check_abstract.py build/backend/views/work/fex.lef \
     --tech-lef build/fex/platform/asap7/lef/asap7_tech_1x_201209.lef \
     --def build/eco1/backend/results/asap7/fex/eco/6_final.def

It read 6,175,856 shapes, with 1,591,504 placed vias expanded, in 55 s. Lines
from the report::

   layout south M3: 42 shapes past the edge, worst 0.017 um (VSS, 200.055 -0.017 200.145 0.017), outside
   layout south M5: 28 shapes past the edge, worst 0.023 um (VSS, 200.040 -0.023 200.160 110.183), outside
   layout south M9: 112 shapes past the edge, worst 0.009 um (pin VDD, 6.000 -0.009 8.000 353.979), outside
   abstract south M9: 56 shapes past the edge, worst 0.009 um (pin VDD, 2.000 -0.009 4.000 353.979), outside
   FAIL outline: 11 layers past an edge beyond the listed faults: layout south M1 0.009 um, ...
   edge south M5: layout 0.023 um past the edge (28 shapes), abstract inside, differs
   edge south M9: layout 0.009 um past the edge (112 shapes), abstract 0.009 um past the edge (56 shapes), alike
   FAIL edge: south: the abstract differs from the layout in M1, V1, M2, V2, M3, V3, M4, V4, M5
   FAIL check-abstract: edge outline

The check fails on this layout, as it must. The west, east and north edges
have nothing past the outline in the layout or the abstract, and their signal
pin shapes are alike (223 west, 259 east, 180 north). The south edge, in um
past the edge with the count of shapes:

=====  ===============  ===============
Layer  Layout           Abstract
=====  ===============  ===============
M1     0.009 (8)        inside
V1     0.009 (4)        inside
M2     0.009 (22)       inside
V2     0.009 (42)       inside
M3     0.017 (42)       inside
V3     0.012 (28)       inside
M4     0.012 (28)       inside
V4     0.012 (28)       inside
M5     0.023 (28)       inside
M9     0.009 (112)      0.009 (56)
=====  ===============  ===============

Every shape below M9 belongs to VSS: the rail with its V1 arrays, the via
stacks that rise from it and the M5 straps. The abstract has no cut layers, so
the V1 to V4 cuts are never shown. A cut array of a generated via counts as one
shape. M9 counts each of the 56 straps once as a wire and once as a pin.

The same inputs were checked with the listing above. Every south layer is
printed as ``known, listed``, and the report ends::

   KNOWN outline: shapes past the outline, known, listed: layout south M1 0.009 um, ...
   KNOWN edge south: the abstract differs from the layout in M1, V1, M2, V2, M3, V3, M4, V4, M5, known, listed
   PASS check-abstract, with the known faults listed above

The worst distances were also taken from the database by a separate session
of the layout tool, which walked the wires, special wires with their vias and
pin boxes. It gave the same worst distance and count on every layer except
V1, where it counts each of the 2,151 cuts and the check counts 4 cut arrays.

=========================  ==================  ==============================  ====================================
Item                       Check as released   Strict, abstract-edges-f814ff5  With the listing
=========================  ==================  ==============================  ====================================
``track``, ``cover``,      PASS                PASS                            PASS
``supply``, ``side``
``outline``                not checked         FAIL, 11 layers, worst 0.023    KNOWN, known, listed
South edge                 not compared        FAIL, M1 to M5, V1 to V4        KNOWN, known, listed
West, east, north edges    not compared        PASS                            PASS
Verdict                    PASS                FAIL                            PASS, with the known faults listed
=========================  ==================  ==============================  ====================================

Cases
-----

``check-cases`` was run in full, with ``ABSTRACT_KNOWN_OUTSIDE`` passed to the
check as ``--known-outside`` options, and all 34 cases gave their expected
verdicts. ``outline_toys.py`` writes a small layout of the good toy abstract
(pins, special wires with a generated and a fixed via, two routed nets), the
same layout with the VDD M5 strap starting 0.010 um below the south edge, and
the good abstract with its VDD M9 pin 0.010 um below it. The earlier abstract
cases now read that layout instead of a DEF without shapes.

====================  ==========================================  ========  ==================
Case                  Inputs                                      Expected  Result
====================  ==========================================  ========  ==================
``abstract_good``     toy layout, good abstract                   pass      passed
``outline_layout``    M5 strap 0.010 um past the south edge       fail      ``FAIL outline``
``outline_abstract``  M9 pin of the abstract 0.010 um past it     fail      ``FAIL outline``
``outline_known``     M5 strap, listed at 0.01 um                 pass      ``known, listed``
``outline_beyond``    M5 strap, listed at 0.005 um                fail      ``FAIL outline``
``outline_stale``     toy layout, M5 listed                       fail      ``FAIL known``
``outline_cut``       toy layout cut before ``NETS``              fail      ``no END DESIGN``
``release_outline``   release 1.1, strict                         fail      ``FAIL outline``
``release_known``     release 1.1, with the listing               pass      ``known, listed``
====================  ==========================================  ========  ==================

The seven earlier abstract cases (``abstract_good`` to ``abstract_missing``)
gave their expected verdicts on the new layout. The two release cases need
the release 1.1 build in ``build/eco1`` and its abstract in
``build/backend/views/work``, and fail without them.

Not checked
-----------

The check does not read the shapes of the placed cells and macros, because
the DEF gives only their placement and the check reads no cell LEF. In release
1.1 the M1 VSS pins of the first row's cells are centred on the south edge
like the rail, so they also reach 0.009 um past it, under the rail that the
check does see. The macros lie inside the die. The 1 GHz grade's layout was
not checked in this run.
