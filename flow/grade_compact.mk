# Compact derivative

# sources
# The derivative implements release 1.1, the released RTL with the patches in eco/, at 900 MHz.
GRADE_SOURCE = eco1

# core clock in ps
GRADE_CORE_PERIOD = 1111

# floorplan
# The die is 223.744 by 335.616 um, 874 by 1,311 groups of four M6 and M7 tracks. The core holds 1,241 whole
# rows from one row above the south edge, which leaves 0.276 um above the core edge at the north edge, 0.267 um above
# its top rail, for the rail's via stacks and the ends of the M5 and M9 straps, which the grid stops at the core edge.
GRADE_DIE_AREA = 0 0 223.744 335.616
GRADE_CORE_AREA = 0 0.270 223.744 335.340

# The north band gives up most of the height, so the spine keeps its 147.6 um and the west and east pins
# their 143.6 um of edge.
GRADE_FLOW_SETTINGS = FEX_BAND_HEIGHT=20.0
GRADE_FLOW_SETTINGS += FEX_STATE_ARRANGEMENT=column

# Keep global placement off a 3 um strip along each wheel macro's pin face. The first routing overflowed the
# last gcell column over the west wheel's pin edge, where the wires that cross the macro on M6 drop to the
# sweeper cells packed against its face.
GRADE_FLOW_SETTINGS += FEX_WHEEL_FACE_STRIP=3.0

# Keep global placement off a 3 um strip along the export macros' pin face, as in the 900 MHz part and the 1 GHz
# grade. With the sweep and export patch, the first routing overflowed two M6 tracks in the gcell beside that face
# (x = 175.6 um), among the stream's data multiplexers and the queue's new read address logic.
GRADE_FLOW_SETTINGS += FEX_EXPORT_FACE_STRIP=3.0

# placement
# Spare modules on a lattice of 62 um, so that no placement site lies more than 31 um from a lattice point,
# leaving 4 um of the 35 um reach for the spread of a module and for legalization.
GRADE_FLOW_SETTINGS += FEX_SPARE_PITCH=62

# Spare modules also keep clear of the four channel mouths, which the spare script finds from the record macros.

# timing ECO
# Count hold below 5 ps as missed on the routed database. Run compact-record read the worst hold 1.5 ps lower at
# sign-off (+0.4 ps) than the ECO's own timing of the same layout (+1.9 ps at the fast corner), so a layout that
# passes the ECO at 0 ps could miss at sign-off. Ends below 5 ps are aimed 5 ps past it, as in the other releases.
GRADE_FLOW_SETTINGS += FEX_ECO_HOLD_MARGIN=5

# Hold every pin to 304 ps of transition on the routed database, 5% inside the 320 ps limit. Sign-off's own
# extraction read 325.7 ps at the input of the north port buffer of scan_out[2], whose 179 um net from the chain's
# output gate in the spine the ECO's extraction had put under 320 ps.
GRADE_FLOW_SETTINGS += FEX_ECO_MAX_TRANSITION=304

# global routing
# Take nothing off M4 beyond its obstructions, as in release 2.0. The first routing overflowed one M4 edge in an
# M5 strap column of the spine (x = 140.2 um), whose via pads already come off M4 as obstructions.
# The M6 straps come off M6 as obstructions already, so nothing more is taken off M6 either.
GRADE_FLOW_SETTINGS += FEX_ROUTE_ADJUSTMENTS="M4 0.0 M6 0.0"

# checks
# The 52% figure sized release 1.1's outline. The derivative's outline is set by the area target instead, and
# release 1.1's cells and macros with the spares fill about 58% of its core, so the check is held to 58.5%.
GRADE_UTILIZATION_LIMIT_PCT = 58.5

# The floorplan check takes the plan's figure over the die, 43,349 um2 of cells and macros in 75,092.1 um2.
GRADE_UTILIZATION_TARGET_PCT = 57.7
