# Global routing checks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ::grid [$block getGCellGrid]
set ::grid_x [$::grid getGridX]
set ::grid_y [$::grid getGridY]
set ::layers {}
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  lappend ::layers [$tech findLayer $layer_name]
}

# Sum capacity, usage and overflow of the gcells whose origin lies in a box, by routing direction.
proc gcell_load {x_min y_min x_max y_max} {
  set load {}
  foreach direction {HORIZONTAL VERTICAL} {
    dict set load $direction [list 0 0 0 0.0]
  }
  for {set i 0} {$i < [llength $::grid_x]} {incr i} {
    set x [lindex $::grid_x $i]
    if {$x < $x_min || $x >= $x_max} continue
    for {set j 0} {$j < [llength $::grid_y]} {incr j} {
      set y [lindex $::grid_y $j]
      if {$y < $y_min || $y >= $y_max} continue
      foreach layer $::layers {
        set capacity [$::grid getCapacity $layer $i $j]
        set usage [$::grid getUsage $layer $i $j]
        lassign [dict get $load [$layer getDirection]] total_capacity total_usage overflow peak
        set total_capacity [expr {$total_capacity + $capacity}]
        set total_usage [expr {$total_usage + $usage}]
        if {$usage > $capacity} { set overflow [expr {$overflow + $usage - $capacity}] }
        if {$capacity > 0} { set peak [expr {max($peak, double($usage) / $capacity)}] }
        dict set load [$layer getDirection] [list $total_capacity $total_usage $overflow $peak]
      }
    }
  }
  return $load
}

# sum overflow over the die
set die [$block getDieArea]
set whole [gcell_load [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set overflow 0
dict for {direction figures} $whole {
  set overflow [expr {$overflow + [lindex $figures 2]}]
}

# find record macros by row
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {u_bank_([0-9]+).u_record} [$inst getName] -> bank]} {
    dict set rows [expr {$bank / 4}] [expr {$bank % 4}] [$inst getBBox]
  }
}

# Report the load of each channel mouth, the 20 um of channel next to the spine.
set report [open $::env(REPORTS_DIR)/channel_mouths.txt w]
puts $report [format "%-8s %-8s %10s %10s %8s %8s" row channel direction usage peak overflow]
set mouth 20.0
foreach row {0 1} {
  foreach {channel west east} {A 0 1 B 2 3} {
    set west_box [dict get $rows $row $west]
    set east_box [dict get $rows $row $east]
    if {$row == 0} {
      set y_max [$west_box yMax]
      set y_min [expr {$y_max - round($mouth * $dbu)}]
    } else {
      set y_min [$west_box yMin]
      set y_max [expr {$y_min + round($mouth * $dbu)}]
    }
    set load [gcell_load [$west_box xMax] $y_min [$east_box xMin] $y_max]
    dict for {direction figures} $load {
      lassign $figures capacity usage channel_overflow peak
      set share [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}]
      set line [format "%-8s %-8s %10s %9.1f%% %7.0f%% %8.0f" [expr {$row ? "north" : "south"}] $channel \
        $direction $share [expr {100.0 * $peak}] $channel_overflow]
      puts $report $line
      puts "route check: $line"
    }
  }
}
close $report

# read slack after repair
with_output_to_variable setup_text {report_worst_slack -max}
with_output_to_variable hold_text {report_worst_slack -min}
regexp {worst slack max\s+(\S+)} $setup_text -> setup
regexp {worst slack min\s+(\S+)} $hold_text -> hold

# write summary for detailed routing
set summary [open $::env(REPORTS_DIR)/global_route_summary.txt w]
puts $summary [list overflow $overflow setup_ps $setup hold_ps $hold]
close $summary
puts "route check: overflow $overflow, setup $setup ps, hold $hold ps"
