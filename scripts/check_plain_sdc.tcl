#!/usr/bin/env tclsh
# Hand-off constraints read as plain SDC

# Usage: tclsh scripts/check_plain_sdc.tcl SDC...
# Each file is evaluated in an interpreter that knows only SDC commands, so a helper proc, a
# variable, a sourced file or any other Tcl command stops it.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_case_analysis
  set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing group_path
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout set_max_area
  set_ideal_network set_operating_conditions set_wire_load_model
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers
}
set required {create_clock set_input_delay set_output_delay}

set failed 0
if {[llength $argv] == 0} {
  puts "FAIL check-plain-sdc: no file given"
  exit 1
}

# Count a command, and refuse a port driver that names a library
proc record {name args} {
  dict incr ::counts $name
  if {$name eq "set_driving_cell" && "-library" in $args} {
    error "set_driving_cell names a library: [lindex $args [expr {[lsearch $args -library] + 1}]]"
  }
  return $name
}

foreach path $argv {
  puts "check-plain-sdc: reading $path"
  if {![file readable $path]} {
    puts "FAIL check-plain-sdc: $path not found"
    incr failed
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  # build an interpreter with SDC commands and list alone
  set sandbox [interp create -safe]
  foreach command [$sandbox eval {info commands}] {
    if {$command ni {list rename}} {
      $sandbox hide $command
    }
  }
  foreach command $sdc_commands {
    interp alias $sandbox $command {} record $command
  }
  $sandbox invokehidden namespace delete ::tcl
  $sandbox eval {rename rename {}}

  set counts [dict create]
  if {[catch {$sandbox eval $text} message]} {
    puts "FAIL check-plain-sdc: $path: $message"
    incr failed
  } else {
    set missing [lmap command $required {
      if {[dict exists $counts $command]} { continue } else { set command }
    }]
    if {[llength $missing] > 0} {
      puts "FAIL check-plain-sdc: $path has no $missing"
      incr failed
    } else {
      puts "check-plain-sdc: $path: [dict size $counts] kinds of command, [tcl::mathop::+ {*}[dict values $counts]] in all"
    }
  }
  interp delete $sandbox
}

if {$failed > 0} {
  puts "FAIL check-plain-sdc: $failed of [llength $argv] files"
  exit 1
}
puts "PASS check-plain-sdc"
