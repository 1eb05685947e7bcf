# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
set source_dir [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set block [ord::get_db_block]
source $::env(ECO_TOOL_TCL)
set source_name [file join {*}[lrange [file split $source_dir] end-3 end] 6_1_fill.odb]
set report_lines [list "ECO on $source_name at [sta::thread_count] threads"]
file delete $::env(REPORTS_DIR)/eco_route_drc.rpt

# Write a line to the log and the report.
proc note {line} {
  puts "eco: $line"
  lappend ::report_lines $line
}

# Write the report.
proc finish_report {} {
  set file [open $::env(REPORTS_DIR)/eco.rpt w]
  puts $file [join $::report_lines \n]
  close $file
}

# Transition limit in ps that the ECO holds every pin to (FEX_ECO_MAX_TRANSITION, the libraries' limits unless a
# build sets it). It applies to this session alone and so also stands in the SDC that the stage writes.
if {[info exists ::env(FEX_ECO_MAX_TRANSITION)] && $::env(FEX_ECO_MAX_TRANSITION) ne ""} {
  set_max_transition $::env(FEX_ECO_MAX_TRANSITION) [current_design]
}

# Hold slack in ps below which an end counts as a miss (FEX_ECO_HOLD_MARGIN, 0 unless a build sets it).
set ::hold_margin 0
if {[info exists ::env(FEX_ECO_HOLD_MARGIN)] && $::env(FEX_ECO_HOLD_MARGIN) ne ""} {
  set ::hold_margin $::env(FEX_ECO_HOLD_MARGIN)
}

# Extract the routed wires into a SPEF and give it to every timing corner.
proc time_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Time the design, write the slack table and limit counts to the report, and return what misses.
proc note_timing {title} {
  note $title
  if {$::hold_margin != 0} { note "  hold counts as missed below $::hold_margin ps" }
  if {[info exists ::env(FEX_ECO_MAX_TRANSITION)] && $::env(FEX_ECO_MAX_TRANSITION) ne ""} {
    note "  slew counts as missed above $::env(FEX_ECO_MAX_TRANSITION) ps"
  }
  note [format "  %-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  set misses {}
  foreach corner $::env(CORNERS) {
    set setup [corner_worst_slack $corner max]
    set hold [corner_worst_slack $corner min]
    note [format "  %-8s %12.2f %12.2f %12.2f %12.2f" $corner $setup \
      [corner_negative_slack $corner max] $hold [corner_negative_slack $corner min]]
    if {$setup < 0} { lappend misses setup }
    if {$hold < $::hold_margin} { lappend misses hold }
  }
  set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  note [format "  limit violations: slew %d, capacitance %d, fanout %d" {*}$limits]
  if {[tcl::mathop::+ {*}$limits] > 0} { lappend misses limits }
  return [lsort -unique $misses]
}

# pad wide cells, scan flops and clock gates
# The routing preparation also stops if the reserved M6 and M7 tracks have lost their obstructions.
source $::env(FEX_FLOW_DIR)/route.tcl

# time the routed database
set_propagated_clock [all_clocks]
time_routed $::env(OBJECTS_DIR)/eco_before.spef
set misses [note_timing "before (ps)"]

# Pass the database through unchanged when nothing misses, so that the result is the routed design itself.
if {[llength $misses] == 0} {
  note "result: nothing to fix, database passed through unchanged"
  file copy -force $source_dir/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source_dir/6_1_fill.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  finish_report
  exit
}

# Return the master, place and orientation of every cell, by name.
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Return the sorted pins of every signal net, by name.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Return the names of the cells that are new or changed since a record of cell states.
proc changed_cells {before} {
  set changed {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { dict set changed $name 1 }
  }
  return $changed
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

# note cells before the edit
remove_fillers
set cells_before [cell_states]
set rerouted {}
set_dont_use $::env(DONT_USE_CELLS)

# detailed routing options of the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Repeat the round while anything misses, because nets routed anew can take back a few ps of what the repair won.
set rounds 3
for {set round 1} {$round <= $rounds && [llength $misses] > 0} {incr round} {
  set round_cells [cell_states]
  set round_nets [net_pins]

  # repair only what misses
  # The repairs take no setup margin, which would reach every end and net near a limit, so only what misses is changed.
  global_route -start_incremental
  if {"limits" in $misses} {
    note "round $round repair: slew, capacitance and fanout"
    repair_design
  }
  set sides {}
  foreach side {setup hold} {
    if {$side in $misses} { lappend sides -$side }
  }
  if {[llength $sides] > 0} {
    note "round $round repair: timing ([join [lmap side $sides {string range $side 1 end}] { and }])"
    # The layout tool's own options keep placed cells where they are and aim the ends that miss hold past the margin.
    repair_timing {*}$sides -setup_margin 0 -hold_margin $::hold_margin {*}$::env(ECO_TOOL_ARGS) -verbose
  }

  # Lock the cells that the repair left alone, so that only new and resized cells move in legalization.
  set changed [changed_cells $round_cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Strip the wires of every new net, every net whose pins changed and every net on a changed cell.
  set changed [changed_cells $round_cells]
  set reroute {}
  dict for {name pins} [net_pins] {
    set touched [expr {![dict exists $round_nets $name] || [dict get $round_nets $name] ne $pins}]
    foreach pin $pins {
      if {$touched} break
      set touched [dict exists $changed [string range $pin 0 [string last / $pin]-1]]
    }
    if {$touched} { lappend reroute $name }
  }
  strip_wires $reroute
  note "round $round: [dict size $changed] cells changed, [llength $reroute] nets stripped"
  global_route -end_incremental

  # Route again when a pin off the edit has lost its access, with the nets of the pins named in the message stripped too.
  # Their wires can block the new access points, and the router does not move them on its own.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    if {$attempt >= 3 || ![route_stopped_at_pin_access $message]} { error $message }
    set blocked {}
    foreach token [split $message " \t\n"] {
      set token [string trim $token ".,:;()'\""]
      if {[catch {$block findITerm $token} iterm] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend blocked [[$iterm getNet] getName]
    }
    if {[llength $blocked] == 0} { error "eco: no pin found in the router's message: $message" }
    note "round $round: route attempt $attempt stopped at pins without access, nets stripped again: [join $blocked { }]"
    strip_wires $blocked
    lappend reroute {*}$blocked
  }
  foreach name $reroute {
    dict set rerouted $name 1
  }

  # time the round
  time_routed $::env(OBJECTS_DIR)/eco_round_$round.spef
  set misses [note_timing "after round $round (ps)"]
}

# fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect

# list added, resized, moved and removed cells
set added {}
set resized {}
set moved {}
set cells_after [cell_states]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    if {![string match FILLER_* $name]} { lappend added "$name [lindex $state 0]" }
    continue
  }
  set old [dict get $cells_before $name]
  if {[lindex $old 0] ne [lindex $state 0]} {
    lappend resized "$name [lindex $old 0] -> [lindex $state 0]"
  } elseif {$old ne $state} {
    lappend moved "$name [lindex $old 0]"
  }
}
set removed {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { lappend removed "$name [lindex $state 0]" }
}
set rerouted_nets {}
foreach name [lsort [dict keys $rerouted]] {
  if {[$block findNet $name] ne "NULL"} { lappend rerouted_nets $name }
}
note "cells added [llength $added], resized [llength $resized], moved [llength $moved], removed [llength $removed]"
note "nets rerouted [llength $rerouted_nets]"

# time the result
time_routed $::env(OBJECTS_DIR)/eco_after.spef
set misses [note_timing "after (ps)"]
set markers 0
if {[file exists $::env(REPORTS_DIR)/eco_route_drc.rpt]} {
  set file [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
note "router markers after the ECO $markers"
if {[llength $misses] > 0} {
  note "result: violations left ([join $misses {, }])"
} else {
  note "result: repaired, no violations left"
}

# list the changes
foreach {title items} [list added $added resized $resized moved $moved removed $removed rerouted $rerouted_nets] {
  foreach item $items {
    lappend report_lines "$title $item"
  }
}

# hand the result to the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
finish_report
