# Power grid

# supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height [expr {double([[$block getDieArea] dy]) / $dbu}]

# core grid, pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps, over the macros too
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# M6 and M7 one-track straps
# Each strap takes the middle track of a group of four (0.064 um pitch from 0.016), so tracks 0, 4, 8 and so on stay reserved.
# The macros get denser one-track straps of their own after the grid is built.
# Offsets count from the core edge and tracks from the die origin, so a core raised off the south edge moves the
# horizontal M6 offset back onto the same track.
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_offset 0.144
if {$core_y != 0} {
  set m6_offset [expr {fmod(fmod(0.144 - $core_y, 0.256) + 0.256, 0.256)}]
}
add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing 2.528 -pitch 5.12 -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 2.528 -pitch 5.12 -offset 0.144

# M8 mesh
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 1.0

# M9 straps under the bump columns
# Pad columns stand 25 um apart with the middle one on the die centre line, VSS on the middle one and the rails alternating.
# Each 16 um pad gets four 2 um straps of its rail at 4 um pitch, since the kit allows M9 no wider than 2 um.
# VDD has no pad column near the west and east edges, so it also gets two straps on each side of its columns, in the
# gaps that the VSS columns leave. The repeats of the west ones reach the east edge, as far as they fit in the die.
# Two more run along the west edge, centred 3 and 7 um from it, where they keep the kit's 2 um of M9 spacing from the
# first VSS pad column's straps, which needs that column's centre at least 17 um from the edge. Where the column lies
# closer, as in the compact derivative's die, the west edge gets none, and the log says so.
set pad_columns [expr {int(floor(($die_width / 2 - 8.0) / 25.0))}]
set first_column [expr {$die_width / 2 - 25.0 * $pad_columns}]
set vss_column [expr {$first_column + 25.0 * ($pad_columns % 2)}]
set vdd_column [expr {$first_column + 25.0 * (($pad_columns + 1) % 2)}]
add_pdn_stripe -grid core -layer M9 -nets {VSS VSS VSS VSS} -width 2.0 -spacing 2.0 -pitch 50.0 -offset [expr {$vss_column - 6.0}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VDD VDD VDD} -width 2.0 -spacing 2.0 -pitch 50.0 -offset [expr {$vdd_column - 6.0}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VDD} -width 2.0 -spacing 2.0 -pitch 50.0 -offset [expr {$vdd_column - 14.5}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VDD} -width 2.0 -spacing 2.0 -pitch 50.0 -offset [expr {$vdd_column + 10.5}]
if {$vss_column - 6.0 - 1.0 >= 3.0 + 4.0 + 1.0 + 2.0} {
  add_pdn_stripe -grid core -layer M9 -nets {VDD VDD} -width 2.0 -spacing 2.0 -pitch $die_width -offset 3.0
} else {
  puts [format "pdn: no VDD straps along the west edge, whose first VSS pad column is centred %.3f um from it" $vss_column]
}

# vias
# M5 to M6 vias are added after the grid is built. The cut pitches keep the V6 and V8 arrays at the kit's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4, with M5 straps at 1.08 um over each macro
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_.*} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
