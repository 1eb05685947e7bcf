# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set block [ord::get_db_block]
set source_name [file join {*}[lrange [file split $source_dir] end-3 end] 6_1_fill.odb]
set report_lines [list "ECO on $source_name at [sta::thread_count] threads"]

# Write a line to the log and the report.
proc note {line} {
  puts "eco: $line"
  lappend ::report_lines $line
}

# Extract the routed wires into a SPEF and give it to every timing corner.
proc time_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Return worst slack and total negative slack of setup and hold, in ps, by corner.
proc corner_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    dict set slacks $corner [list \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $slacks
}

# Return the counts of slew, capacitance and fanout violations.
proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# Write the slack table and the limit counts to the report.
proc note_timing {title slacks limits} {
  note "$title"
  note [format "  %-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  dict for {corner figures} $slacks {
    note [format "  %-8s %12.2f %12.2f %12.2f %12.2f" $corner {*}$figures]
  }
  note [format "  limit violations: slew %d, capacitance %d, fanout %d" {*}$limits]
}

# Write the report and stop.
proc finish_report {} {
  set file [open $::env(REPORTS_DIR)/eco.rpt w]
  puts $file [join $::report_lines \n]
  close $file
}

# pad wide cells, scan flops and clock gates
# The routing preparation also stops if the reserved M6 and M7 tracks have lost their obstructions.
source $::env(FEX_FLOW_DIR)/route.tcl

# time the routed database
set_propagated_clock [all_clocks]
time_routed $::env(OBJECTS_DIR)/eco_before.spef
set slacks_before [corner_slacks]
set limits_before [limit_violations]
note_timing "before (ps)" $slacks_before $limits_before

# decide what to repair
set setup_missed 0
set hold_missed 0
dict for {corner figures} $slacks_before {
  lassign $figures setup setup_total hold hold_total
  if {$setup < 0} { set setup_missed 1 }
  if {$hold < 0} { set hold_missed 1 }
}
lassign $limits_before slew_count cap_count fanout_count
set limits_missed [expr {$slew_count + $cap_count + $fanout_count > 0}]

# Pass the database through unchanged when nothing misses, so that the result is the routed design itself.
if {!$setup_missed && !$hold_missed && !$limits_missed} {
  note "result: nothing to fix, database passed through unchanged"
  file copy -force $source_dir/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  finish_report
  exit
}

# Return the master, place and orientation of a cell.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Return the pins of a net, sorted.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# note cells and net pins before the edit
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# repair only what misses
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
# The repairs take no margin, which would reach every end and net near a limit, so only what misses is changed.
if {$limits_missed} {
  note "repair: slew, capacitance and fanout"
  repair_design
}
set sides {}
if {$setup_missed} { lappend sides -setup }
if {$hold_missed} { lappend sides -hold }
if {[llength $sides] > 0} {
  note "repair: timing ([join [lmap side $sides {string range $side 1 end}] { and }])"
  # Aim the ends that miss hold past zero by the flow's hold margin, and keep the clock tree and placed cells where they are.
  repair_timing {*}$sides -setup_margin 0 -hold_margin 0 -hold_beyond $::env(HOLD_SLACK_MARGIN) -hold_missed_only \
    -skip_cell_moves -skip_placing_again -verbose
}

# Lock the cells that the repair left alone, so that only new and resized cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# list added, resized, moved and removed cells
set added {}
set resized {}
set moved {}
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {![dict exists $cells_before $name]} {
    lappend added "$name [lindex $state 0]"
    dict set changed_cells $name 1
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
    dict set changed_cells $name 1
  } elseif {$old ne $state} {
    lappend moved "$name [lindex $old 0]"
    dict set changed_cells $name 1
  }
}
set removed {}
dict for {name state} $cells_before {
  if {[$block findInst $name] eq "NULL"} { lappend removed "$name [lindex $state 0]" }
}

# Strip the wires of every new net, every net whose pins changed and every net on a changed cell.
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} { dict set reroute $name 1 }
}

# Strip the wires of the named nets.
proc strip_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
strip_wires [dict keys $reroute]
note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
note "nets rerouted [dict size $reroute]"
global_route -end_incremental

# route the stripped nets
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route again when a pin off the edit has lost its access (DRT-1231), with the nets of the pins named in the message stripped too.
# Their wires can block the new access points, and the router does not move them on its own.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} { error $message }
  set blocked {}
  foreach token [split $message " \t\n"] {
    set token [string trim $token ".,:;()'\""]
    if {[catch {$block findITerm $token} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend blocked [[$iterm getNet] getName]
  }
  if {[llength $blocked] == 0} { error "eco: no pin found in the router's message: $message" }
  note "route attempt $attempt stopped at pins without access, nets stripped again: [join $blocked { }]"
  strip_wires $blocked
  foreach name $blocked { dict set reroute $name 1 }
}

# fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# time the result
time_routed $::env(OBJECTS_DIR)/eco_after.spef
set slacks_after [corner_slacks]
set limits_after [limit_violations]
note_timing "after (ps)" $slacks_after $limits_after
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
note "router markers after the ECO $markers"

# judge the result
set left 0
dict for {corner figures} $slacks_after {
  lassign $figures setup setup_total hold hold_total
  if {$setup < 0 || $hold < 0} { set left 1 }
}
if {[tcl::mathop::+ {*}$limits_after] > 0} { set left 1 }
note [expr {$left ? "result: violations left" : "result: repaired, no violations left"}]

# list the changes
foreach {title items} [list added $added resized $resized moved $moved removed $removed] {
  foreach item $items {
    lappend report_lines "$title $item"
  }
}
foreach name [lsort [dict keys $reroute]] {
  lappend report_lines "rerouted $name"
}
finish_report

# hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
