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
