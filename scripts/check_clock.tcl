# Core clock skew and insertion delay at one corner

source [file join [file dirname [info script]] load_design.tcl]

set corner [env_or CLOCK_CORNER SS]
set clock_name [env_or CLOCK_NAME clk_core]
set skew_limit [env_or CLOCK_SKEW_LIMIT_PS 80]
set insertion_limit [env_or CLOCK_INSERTION_LIMIT_PS 350]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
puts "check-clock: $clock_name at $corner"

# Load the corner's Liberty, one corner a session
set libs [env_or CLOCK_LIBS ""]
if {$libs eq ""} {
  set lib_dir $platform/lib/NLDM
  foreach flavor {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
      if {[llength $found] == 0} {
        fail_check check-clock "no $group $flavor Liberty for $corner in $lib_dir"
      }
      lappend libs [lindex [lsort $found] 0]
    }
  }
  foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
    lappend libs $lib_dir/$macro.lib
  }
}
foreach lib $libs {
  read_liberty $lib
}

# Load the layout and the constraints, with the tree taken as built
set block [load_layout check-clock [env_or CLOCK_LAYOUT ""]]
set sdc [env_or CLOCK_SDC constraints/func.sdc]
if {![file exists $sdc]} {
  fail_check check-clock "constraints not found: $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
if {[llength [get_clocks -quiet $clock_name]] == 0} {
  fail_check check-clock "clock $clock_name not defined by $sdc"
}
set_propagated_clock [all_clocks]

# Take parasitics from SPEF, from the wires, or from placement
set spef [env_or CLOCK_SPEF ""]
if {$spef ne ""} {
  puts "check-clock: parasitics from $spef"
  read_spef $spef
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  source $platform/setRC.tcl
  if {$routed} {
    # The timer sees extracted parasitics only once they are read back from SPEF.
    set spef [env_or CLOCK_WORK_DIR build/checks]/clock_[string tolower $corner].spef
    file mkdir [file dirname $spef]
    puts "check-clock: parasitics extracted from the wires into $spef"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
  } else {
    # Estimate clock wires on one layer, as the tree step does, instead of the kit's pessimistic
    # default for clock nets.
    set wire_layer [env_or CLOCK_WIRE_LAYER M5]
    puts "check-clock: parasitics estimated from placement, clock wires on $wire_layer"
    set_wire_rc -clock -layer $wire_layer
    estimate_parasitics -placement
  }
}

# Gather the register clock pins, SRAM clock pins included
set clock_pins [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set macro_names [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set macro_names [$inst getName] 1
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] == 0} {
      fail_check check-clock "macro [$inst getName] has no clk pin"
    }
    dict set clock_pins [get_full_name $pin] $pin
  }
}

# Collect the arrivals at every clock pin
# The insertion delay is the latest late arrival, with the constraints' derates.
set arrivals {}
set late_arrivals {}
set early_of [dict create]
set late_of [dict create]
set flop_arrivals {}
set macro_arrivals {}
set macro_pins 0
foreach pin [dict values $clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail_check check-clock "no arrival at [get_full_name $pin]"
  }
  set arrival [expr {($early + $late) / 2.0}]
  dict set early_of [get_full_name $pin] $early
  dict set late_of [get_full_name $pin] $late
  if {[dict exists $macro_names [get_full_name [$pin instance]]]} {
    incr macro_pins
    lappend macro_arrivals $arrival
  } else {
    lappend flop_arrivals $arrival
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
  lappend late_arrivals [list $late [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  fail_check check-clock "no register clock pins on $clock_name"
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set spread [expr {$latest - $earliest}]
lassign [lindex [lsort -real -index 0 $late_arrivals] end] insertion insertion_pin
puts "check-clock: [llength $arrivals] clock pins, $macro_pins of them on macros"
foreach {group list} [list flops $flop_arrivals macros $macro_arrivals] {
  if {[llength $list] > 0} {
    puts [format "check-clock: %s from %.1f to %.1f ps" $group [tcl::mathfunc::min {*}$list] \
      [tcl::mathfunc::max {*}$list]]
  }
}
puts [format "check-clock: midway arrivals from %.1f ps at %s" $earliest $earliest_pin]
puts [format "check-clock: midway arrivals to %.1f ps at %s, a spread of %.1f ps" $latest $latest_pin $spread]
puts [format "check-clock: latest late arrival %.1f ps at %s" $insertion $insertion_pin]

# Trace each clock pin's tree back to the root
# The common part of two pins' trees ends at the last driver that both share. Its late less early arrival is the
# pessimism that the timer removes from a pair (CRPR).
set tree_of [dict create]
proc tree_drivers {pin} {
  global tree_of
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    fail_check check-clock "no net at [get_full_name $pin]"
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] == 0} {
    return {}
  }
  if {[llength $driver] != 1} {
    fail_check check-clock "[llength $driver] drivers on the clock net of [get_full_name $pin]"
  }
  set name [get_full_name $driver]
  if {[dict exists $tree_of $name]} {
    return [dict get $tree_of $name]
  }
  set cell [get_full_name [get_lib_cells -of_objects [$driver instance]]]
  if {[regexp {/BUFx} $cell]} {
    set input A
  } elseif {[regexp {/ICGx} $cell]} {
    set input CLK
  } else {
    fail_check check-clock "clock tree cell $cell at $name is neither a buffer nor a clock gate"
  }
  set chain [concat [tree_drivers [get_pins [get_full_name [$driver instance]]/$input]] [list $name]]
  dict set tree_of $name $chain
  return $chain
}

proc pessimism {source target} {
  set first [tree_drivers [get_pins $source]]
  set second [tree_drivers [get_pins $target]]
  set common ""
  foreach one $first two $second {
    if {$one ne $two} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return 0.0
  }
  set pin [get_pins $common]
  return [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
}

# Find the register pairs that a data path joins
# A pair counts the late arrival at one pin against the early arrival at the other, less the pessimism of their
# shared tree, as the timer reports clock skew: the launching pin late for setup and the capturing pin late for hold.
# Capture pins are taken in order of their bound, so the search stops where no later pin can raise the skew.
proc data_inputs {pin} {
  set data {}
  foreach input [get_pins -quiet -of_objects [$pin instance] -filter "direction==input"] {
    if {[get_full_name $input] ne [get_full_name $pin]} {
      lappend data $input
    }
  }
  return $data
}

proc capture_sources {pin} {
  global clock_pins clock_pin_of
  set data [data_inputs $pin]
  set sources {}
  if {[llength $data] > 0} {
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      set name [get_full_name $start]
      if {[dict exists $clock_pins $name]} {
        lappend sources $name
      } elseif {[get_property $start is_port]} {
        continue
      } elseif {[dict exists $clock_pin_of [get_full_name [$start instance]]]} {
        lappend sources [dict get $clock_pin_of [get_full_name [$start instance]]]
      }
    }
    set sources [lsort -unique $sources]
  }
  return $sources
}

set names [dict keys $clock_pins]
set clock_pin_of [dict create]
foreach name $names {
  dict set clock_pin_of [get_full_name [[dict get $clock_pins $name] instance]] $name
}
set late_most [tcl::mathfunc::max {*}[dict values $late_of]]
set early_least [tcl::mathfunc::min {*}[dict values $early_of]]
foreach check {setup hold} {
  set best -1e9
  set best_pair {}
  set order {}
  foreach name $names {
    if {$check eq "setup"} {
      lappend order [list [dict get $early_of $name] $name]
    } else {
      lappend order [list [expr {-[dict get $late_of $name]}] $name]
    }
  }
  set order [lmap item [lsort -real -index 0 $order] {lindex $item 1}]
  set visited 0
  foreach target $order {
    if {$check eq "setup"} {
      set bound [expr {$late_most - [dict get $early_of $target]}]
    } else {
      set bound [expr {[dict get $late_of $target] - $early_least}]
    }
    if {$bound <= $best} {
      break
    }
    incr visited
    foreach source [capture_sources [dict get $clock_pins $target]] {
      if {$check eq "setup"} {
        set raw [expr {[dict get $late_of $source] - [dict get $early_of $target]}]
      } else {
        set raw [expr {[dict get $late_of $target] - [dict get $early_of $source]}]
      }
      if {$raw <= $best} {
        continue
      }
      set value [expr {$raw - [pessimism $source $target]}]
      if {$value > $best} {
        set best $value
        set best_pair [list $source $target $raw]
      }
    }
  }
  if {[llength $best_pair] == 0} {
    fail_check check-clock "no register pair found for $check skew"
  }
  lassign $best_pair source target raw
  dict set skews $check $best
  puts [format "check-clock: %s skew %.1f ps, launched at %s and captured at %s (%.1f ps less %.1f ps CRPR), %d capture pins searched" \
    $check $best $source $target $raw [expr {$raw - $best}] $visited]

  # show the timer's own figure for the pair
  set ends [find_timing_paths -from [get_pins $source] -to [data_inputs [get_pins $target]] \
    -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1]
  if {[llength $ends] == 0} {
    fail_check check-clock "the timer finds no path from $source to $target"
  }
  puts [format "check-clock: the timer's skew on that path is %.1f ps" [expr {[sta::PathEnd_clk_skew [lindex $ends 0]] * 1e12}]]
}
set skew [tcl::mathfunc::max [dict get $skews setup] [dict get $skews hold]]

# Judge skew and insertion delay
set suffix [string tolower $corner]
puts [format "clock_skew_%s_ps %.1f" $suffix $skew]
puts [format "clock_insertion_%s_ps %.1f" $suffix $insertion]
set failed 0
if {$skew > $skew_limit} {
  puts [format "FAIL skew: %.1f ps over %s ps at %s" $skew $skew_limit $corner]
  set failed 1
} else {
  puts [format "PASS skew: %.1f ps within %s ps at %s" $skew $skew_limit $corner]
}
if {$insertion > $insertion_limit} {
  puts [format "FAIL insertion: %.1f ps over %s ps at %s" $insertion $insertion_limit $corner]
  set failed 1
} else {
  puts [format "PASS insertion: %.1f ps within %s ps at %s" $insertion $insertion_limit $corner]
}
if {$failed} {
  puts "FAIL check-clock: $corner"
  exit 1
}
puts "PASS check-clock: $corner"
