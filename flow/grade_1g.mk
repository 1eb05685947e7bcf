# 1 GHz speed grade

# sources
# The grade implements release 1.1, the released RTL with the patches in eco/.
GRADE_SOURCE = eco1

# core clock in ps
GRADE_CORE_PERIOD = 1000

# floorplan
# The core starts one row above the south edge, so that the first row's VSS rail, its via stacks and the ends of
# the M5 and M9 straps, which the grid stops at the core edge, stay inside the outline. The die and macros keep
# the 900 MHz part's places.
GRADE_CORE_AREA = 0 0.270 236.032 354.048

# placement
# Keep global placement off a 3 um strip along the export macros' pin face. The first routing of the grade
# overflowed one M6 track in the gcell beside that face, among the stream's data multiplexers.
GRADE_FLOW_SETTINGS = FEX_EXPORT_FACE_STRIP=3.0

# global routing
# Take nothing off M4 beyond its obstructions. Every placement of the grade left one or two M4 edges over by
# one track in the gcells of an M5 strap column above bank 2's record macro, where the close record buses of
# the south banks run to the spine. The via pads of the straps already come off M4 as obstructions, so the
# platform's share counted them twice there, and 5% still left one edge over.
# With the sweep and export patch, the first routing left one M6 edge one track over the adjusted capacity, with free
# tracks (GRT-9010), at the north-east corner of bank 2's record macro, beside its pin face. The M5 and M6 straps
# come off their layers as obstructions already, so nothing more is taken off them, and 5% off M3, as in the 900 MHz
# part, whose record macro pin face overflowed on M3 once M5 was freed.
GRADE_FLOW_SETTINGS += FEX_ROUTE_ADJUSTMENTS="M3 0.05 M4 0.0 M5 0.0 M6 0.0"

# timing ECO
# Count hold below 5 ps as missed on the routed database, as in the compact derivative, whose sign-off read the worst
# hold 1.5 ps lower than the ECO's own timing of the same layout. The first routed database of the grade had +1.5 ps
# of hold at the fast corner in the ECO's timing.
GRADE_FLOW_SETTINGS += FEX_ECO_HOLD_MARGIN=5
