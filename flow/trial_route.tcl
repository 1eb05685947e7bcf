# Trial global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design trial_in.odb trial_in.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# time the placement at the slow corner
# A routed layout is timed the same way, on estimated wires, so that both kinds of input compare.
estimate_parasitics -placement
source $::env(ECO_TOOL_TCL)
set setup_ps [format %.1f [corner_worst_slack slow max]]
set setup_tns_ps [format %.1f [corner_negative_slack slow max]]
puts "trial: placed setup at the slow corner $setup_ps ps, total $setup_tns_ps ps"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/trial_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/trial_setup_paths.rpt

# pad cells, check the reserved tracks, set the capacity adjustments and the trunk layers
source $::env(FEX_FLOW_DIR)/route.tcl

# Take the wires off a routed layout, since the router keeps a routed net as it is and would count
# nothing for it.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr unrouted
}
puts "trial: wires taken off $unrouted nets"

# route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/trial_congestion.rpt -congestion_iterations 30 \
  -congestion_report_iter_step 5 -allow_congestion -verbose

# overflow and the channel mouths
source $::env(FEX_FLOW_DIR)/route_check.tcl

# Write the load of every gcell by direction, for the congestion map.
set map [open $::env(REPORTS_DIR)/trial_gcells.tsv w]
puts $map "x_um\ty_um\twidth_um\theight_um\thorizontal_usage\thorizontal_capacity\tvertical_usage\tvertical_capacity"
set die [$block getDieArea]
for {set i 0} {$i < [llength $::grid_x]} {incr i} {
  set x [lindex $::grid_x $i]
  set x_next [expr {$i + 1 < [llength $::grid_x] ? [lindex $::grid_x [expr {$i + 1}]] : [$die xMax]}]
  for {set j 0} {$j < [llength $::grid_y]} {incr j} {
    set y [lindex $::grid_y $j]
    set y_next [expr {$j + 1 < [llength $::grid_y] ? [lindex $::grid_y [expr {$j + 1}]] : [$die yMax]}]
    set figures [dict create HORIZONTAL {0 0} VERTICAL {0 0}]
    foreach layer $::layers {
      lassign [dict get $figures [$layer getDirection]] usage capacity
      dict set figures [$layer getDirection] [list [expr {$usage + [$::grid getUsage $layer $i $j]}] \
        [expr {$capacity + [$::grid getCapacity $layer $i $j]}]]
    }
    puts $map [format "%.3f\t%.3f\t%.3f\t%.3f\t%.0f\t%.0f\t%.0f\t%.0f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [expr {double($x_next - $x) / $dbu}] [expr {double($y_next - $y) / $dbu}] \
      {*}[dict get $figures HORIZONTAL] {*}[dict get $figures VERTICAL]]
  }
}
close $map

# Sum padded cell area in each half of each channel, against the area that macros leave free.
# A cell is counted in the half that holds its centre, and padding is one site each side of the masters
# that the padding rule lists.
set site [expr {round(0.054 * $dbu)}]
proc padded {master} {
  set name [$master getName]
  if {[regexp {^(SDF|ICG|DFF)} $name]} { return 1 }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  return [expr {$signal_pins >= 5}]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}
set macro_boxes {}
set record {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[regexp {u_bank_([0-9]+).u_record} [$inst getName] -> bank]} {
    dict set record $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set halves {}
foreach row {0 1} {
  foreach {channel west east} {A 0 1 B 2 3} {
    lassign [dict get $record [expr {4 * $row + $west}]] - y1 x1 y2
    lassign [dict get $record [expr {4 * $row + $east}]] x2
    set middle [expr {($x1 + $x2) / 2}]
    dict set halves "[expr {$row ? "north" : "south"}] $channel west" [list $x1 $y1 $middle $y2]
    dict set halves "[expr {$row ? "north" : "south"}] $channel east" [list $middle $y1 $x2 $y2]
  }
}
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {half area} $halves {
    lassign $area x1 y1 x2 y2
    if {$x < $x1 || $x >= $x2 || $y < $y1 || $y >= $y2} continue
    set width [expr {[$box dx] + ([padded $master] ? 2 * $site : 0)}]
    set sum [expr {[dict exists $cell_area $half] ? [dict get $cell_area $half] : 0.0}]
    dict set cell_area $half [expr {$sum + double($width) * [$box dy]}]
  }
}
set density [open $::env(REPORTS_DIR)/trial_channel_density.txt w]
puts $density [format "%-8s %-8s %-6s %12s %12s %8s" row channel half "cells um2" "free um2" density]
dict for {half area} $halves {
  set free [expr {double([lindex $area 2] - [lindex $area 0]) * ([lindex $area 3] - [lindex $area 1])}]
  foreach macro $macro_boxes {
    set free [expr {$free - [overlap $area $macro]}]
  }
  set cells [expr {[dict exists $cell_area $half] ? [dict get $cell_area $half] : 0.0}]
  set line [format "%-8s %-8s %-6s %12.1f %12.1f %7.1f%%" {*}$half [expr {$cells / $dbu / $dbu}] \
    [expr {$free / $dbu / $dbu}] [expr {$free > 0 ? 100.0 * $cells / $free : 0.0}]]
  puts $density $line
  puts "trial: $line"
}
close $density

# Write the summary and a DEF for the picture.
set summary [open $::env(REPORTS_DIR)/trial_summary.txt w]
puts $summary [list overflow $overflow setup_ps $setup_ps setup_tns_ps $setup_tns_ps]
close $summary
write_def $::env(RESULTS_DIR)/trial_routed.def
puts "trial: overflow $overflow, placed setup $setup_ps ps at the slow corner"
