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

# Collect the arrival at every clock pin, midway between early and late, for the skew
# The insertion delay is the latest late arrival, with the constraints' derates.
set arrivals {}
set late_arrivals {}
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
set skew [expr {$latest - $earliest}]
lassign [lindex [lsort -real -index 0 $late_arrivals] end] insertion insertion_pin
puts "check-clock: [llength $arrivals] clock pins, $macro_pins of them on macros"
foreach {group list} [list flops $flop_arrivals macros $macro_arrivals] {
  if {[llength $list] > 0} {
    puts [format "check-clock: %s from %.1f to %.1f ps" $group [tcl::mathfunc::min {*}$list] \
      [tcl::mathfunc::max {*}$list]]
  }
}
puts [format "check-clock: earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "check-clock: latest %.1f ps at %s" $latest $latest_pin]
puts [format "check-clock: latest late arrival %.1f ps at %s" $insertion $insertion_pin]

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
