# Endpoints under each timing exception

source [file join [file dirname [info script]] load_design.tcl]

set mode [env_or EXCEPTIONS_MODE func]
set sdc [env_or EXCEPTIONS_SDC constraints/$mode.sdc]
set output [env_or EXCEPTIONS_OUTPUT build/checks/exceptions_$mode.tsv]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path}
puts "check-exceptions: mode $mode from $sdc"

# Load the slow corner, since coverage does not depend on the corner
set lib_dir $platform/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_SS_nldm_2\[12\]*.lib*]
    if {[llength $found] == 0} {
      fail_check check-exceptions "no $group $flavor Liberty in $lib_dir"
    }
    read_liberty [lindex [lsort $found] 0]
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
load_layout check-exceptions [env_or EXCEPTIONS_LAYOUT ""]
set_thread_count [env_or EXCEPTIONS_THREADS 4]

# Split the constraints into exceptions and the rest
if {![file exists $sdc]} {
  fail_check check-exceptions "constraints not found: $sdc"
}
set handle [open $sdc]
set lines [split [read $handle] "\n"]
close $handle
set exceptions {}
set kept {}
set number 0
foreach line $lines {
  incr number
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exception_commands} {
    lappend exceptions [list $number $command [string trim $line]]
    lappend kept ""
  } else {
    lappend kept $line
  }
}
if {[llength $exceptions] == 0} {
  fail_check check-exceptions "no exceptions in $sdc"
}
set stripped [file rootname $output]_without_exceptions.sdc
file mkdir [file dirname $output]
set handle [open $stripped w]
puts $handle [join $kept "\n"]
close $handle
puts "check-exceptions: [llength $exceptions] exceptions, the rest of $sdc read from $stripped"

# Time the mode without any exception, so each one's paths are found whole
# Recovery and removal checks are off by default, and the reset exceptions reach the synchronizers' set pins.
set sta_recovery_removal_checks_enabled 1
read_sdc $stripped
set_propagated_clock [all_clocks]

# Collect the options of an exception with its object lists evaluated
namespace eval exception {
  variable options
  proc capture {args} {
    variable options
    set options [dict create setup 0 hold 0 from {} to {} through {}]
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -setup { dict set options setup 1 }
        -hold { dict set options hold 1 }
        -from - -to {
          incr index
          dict set options [string range $word 1 end] [lindex $args $index]
        }
        -through {
          incr index
          dict lappend options through [lindex $args $index]
        }
        -ignore_clock_latency - -start - -end - -rise - -fall - -reset_path {}
        -comment { incr index }
        default {}
      }
    }
  }
}

# Name an endpoint's register or port, without bit indices
proc endpoint_group {name} {
  regsub -all {\[[0-9]+\]} $name {[*]} name
  regsub {\$_[A-Za-z0-9_]+_} $name {} name
  return $name
}

# Find the endpoints of the paths that a search reaches
proc find_endpoints {search delays} {
  set endpoints [dict create]
  foreach delay $delays {
    set ends [find_timing_paths {*}$search -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      dict set endpoints [get_full_name [$end pin]] 1
    }
  }
  return $endpoints
}

# Count the endpoints of every exception under the path delays it changes
set handle [open $output w]
puts $handle "mode\tline\tcommand\tendpoints"
set listing [open [file rootname $output]_endpoints.tsv w]
set all_endpoints [dict create]
set total 0
foreach exception $exceptions {
  lassign $exception number command text
  regsub {^\S+} $text ::exception::capture call
  uplevel #0 $call
  set options $::exception::options
  switch -- $command {
    set_max_delay { set delays {max} }
    set_min_delay { set delays {min} }
    default {
      if {[dict get $options hold]} {
        set delays {min}
      } elseif {[dict get $options setup] || $command eq "set_multicycle_path"} {
        set delays {max}
      } else {
        set delays {max min}
      }
    }
  }
  set search {}
  if {[dict get $options from] ne {}} { lappend search -from [dict get $options from] }
  foreach through [dict get $options through] { lappend search -through $through }
  if {[dict get $options to] ne {}} { lappend search -to [dict get $options to] }
  set endpoints [find_endpoints $search $delays]

  # Count a delay bound again with the bound applied, because it also ends paths at pins that have no check
  # of their own, such as a gate input that a case value on another input blocks. Then remove it again.
  if {$command in {set_max_delay set_min_delay}} {
    set before [dict size $endpoints]
    uplevel #0 $text
    set endpoints [dict merge $endpoints [find_endpoints $search $delays]]
    set bound_only [expr {[dict size $endpoints] - $before}]
    uplevel #0 [list unset_path_exceptions [expr {$command eq "set_max_delay" ? "-setup" : "-hold"}] {*}$search]
    if {[dict size [find_endpoints $search $delays]] != $before} {
      fail_check check-exceptions "line $number still applies after unset_path_exceptions"
    }
    puts "check-exceptions: $mode line $number $command: $bound_only endpoints that only the bound itself times"
  }
  set count [dict size $endpoints]
  incr total $count
  puts $handle "$mode\t$number\t$command\t$count"
  puts "check-exceptions: $mode line $number $command ([join $delays ,]): $count endpoints"

  # Show what the endpoints are
  set groups [dict create]
  foreach name [dict keys $endpoints] {
    puts $listing "$mode\t$number\t$name"
    dict incr groups [endpoint_group $name]
    dict set all_endpoints $name 1
  }
  set shown 0
  foreach {group members} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    if {[incr shown] > 40} {
      puts "check-exceptions:     and [expr {[dict size $groups] - 40}] more groups"
      break
    }
    puts "check-exceptions:     [format %5d $members]  $group"
  }
}
close $handle
close $listing
puts "check-exceptions: $mode total $total, [dict size $all_endpoints] distinct endpoints, in $output"
puts "PASS check-exceptions-count: $mode"
