# Functional ECO on the released routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../start/6_1_fill.odb ../start/6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_TOOL_TCL)
source $::env(ECO_EDIT)
set report_lines [list "functional ECO $eco_prefix on the released database at [sta::thread_count] threads"]
file delete $::env(REPORTS_DIR)/eco_function_drc.rpt

# Write a line to the log and the report.
proc note {line} {
  puts "eco-function: $line"
  lappend ::report_lines $line
}

# Return the name of a database object without escapes and without the synthesis suffix of a register.
proc plain_name {name} {
  set name [string map {\\ {}} $name]
  set cut [string first \$ $name]
  if {$cut >= 0} { set name [string range $name 0 $cut-1] }
  return $name
}

# Return the centre of an instance or a port, in database units.
proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the master, place and orientation of every cell, by name.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# pad wide cells and hold the clock trunks to their layers
source $::env(FEX_FLOW_DIR)/route.tcl

# time the released database
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set slack_before {}
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    dict set slack_before $corner $side [corner_worst_slack $corner $side]
  }
}

# index registers by their names in the netlist
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [plain_name [$inst getName]] $inst
  }
}

# Return the database net that a reference of the edit names, making new nets on the way.
proc edit_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      if {![dict exists $::new_nets $name]} {
        set net [odb::dbNet_create $block "$::eco_prefix\_net_[dict size $::new_nets]"]
        dict set ::new_nets $name $net
      }
      return [dict get $::new_nets $name]
    }
    cell {
      if {![dict exists $::registers $name]} { error "eco-function: register $name not in the database" }
      set net [[[dict get $::registers $name] findITerm $pin] getNet]
      if {$net eq "NULL"} { error "eco-function: $name/$pin is not connected" }
      return $net
    }
    port {
      # Take an input port after its input buffer, which drives the logic in the database.
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "eco-function: port $name not in the database" }
      set net [$bterm getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [string match input* [$buffer getName]]} {
          foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { return [$iterm getNet] }
          }
        }
      }
      return $net
    }
    default {
      error "eco-function: constant and unknown references are not handled: $reference"
    }
  }
}

# note cells and nets before the edit
remove_fillers
set cells_before [cell_states]
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental

# add the new cones
set new_nets {}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco-function: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [edit_net $reference]
  }
  lappend new_cells $inst
}
note "cells added for the new cones: [llength $new_cells], new nets [dict size $new_nets]"

# move the endpoints onto the new cones
# An output port keeps its output buffer, whose input moves to the new cone.
set old_nets {}
set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lassign $endpoint kind name pin reference
  if {$kind eq "register"} {
    if {![dict exists $registers $name]} { error "eco-function: register $name not in the database" }
    set iterm [[dict get $registers $name] findITerm $pin]
  } else {
    set net [[$block findBTerm $name] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "eco-function: port $name has no driver" }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { error "eco-function: port $name has no output buffer" }
    set iterm [$buffer findITerm A]
  }
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [edit_net $reference]
  lappend endpoint_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
note "endpoints moved: [join $endpoint_pins {, }]"

# remove the gates that drive nothing now
# Nets are held by name, because one net can be reached twice and is gone after the first visit.
set removed_by_sweep {}
set swept_nets [lmap net $old_nets {$net getName}]
set kept_nets {}
while {[llength $swept_nets] > 0} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set kept_nets [$net getName] 1
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master isFiller]} {
      dict set kept_nets [$net getName] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend swept_nets [[$iterm getNet] getName] }
    }
    lappend removed_by_sweep "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
  }
  dict unset kept_nets [$net getName]
  odb::dbNet_destroy $net
}
note "dead gates removed: [llength $removed_by_sweep]"

# Place each new cell at the mean of its connections, repeated so that chains of new cells settle between their ends.
set fixed_points {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      if {[lsearch -exact $new_cells [$other getInst]] < 0} { lappend fixed_points [centre [$other getInst]] }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed_points [centre $bterm]
    }
  }
}
set start_x [expr {([tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 0}]]) / [llength $fixed_points]}]
set start_y [expr {([tcl::mathop::+ {*}[lmap point $fixed_points {lindex $point 1}]]) / [llength $fixed_points]}]
set positions {}
foreach inst $new_cells {
  dict set positions [$inst getName] [list $start_x $start_y]
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_cells {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $positions [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [centre $bterm] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} { dict set positions [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells with every other cell locked, so that nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Strip the wires of every net on a new cell or a moved endpoint, and route them again.
set reroute {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set reroute [$net getName] $net }
  }
}
# Nets that lost a pin keep wires that still reach it.
dict for {name flag} $kept_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set reroute $name $net }
}
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
note "nets stripped for routing: [dict size $reroute]"
global_route -end_incremental

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_function_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args

# fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# list added, moved and removed cells
set cells_after [cell_states]
set moved {}
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $state} { lappend moved $name }
}
note "cells moved: [llength $moved]"
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_function_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/eco_function_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
note "router markers after the edit: $markers"

# time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_function.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_function.spef
}
note [format "  %-8s %12s %12s %12s %12s" corner "setup before" "setup after" "hold before" "hold after"]
foreach corner $::env(CORNERS) {
  note [format "  %-8s %12.2f %12.2f %12.2f %12.2f" $corner [dict get $slack_before $corner max] \
    [corner_worst_slack $corner max] [dict get $slack_before $corner min] [corner_worst_slack $corner min]]
}

# list the changes
foreach inst $new_cells {
  lappend report_lines "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed_by_sweep {
  lappend report_lines "removed $item"
}
foreach name $moved {
  lappend report_lines "moved $name"
}
foreach name [lsort [dict keys $reroute]] {
  lappend report_lines "rerouted $name"
}

# hand the result to the timing ECO
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
set file [open $::env(REPORTS_DIR)/eco_function.rpt w]
puts $file [join $report_lines \n]
close $file
