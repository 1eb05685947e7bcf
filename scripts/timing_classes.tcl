# Failing endpoints by class

source [file join [file dirname [info script]] load_design.tcl]
source [file join [file dirname [info script]] .. flow views_libraries.tcl]

set corner [env_or TIMING_CORNER SS]
set mode [env_or TIMING_MODE func]
set check "timing-classes $mode-$corner"
set output [env_or TIMING_OUTPUT build/measure_1g/$mode-$corner]
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set report_count [env_or TIMING_REPORT_COUNT 3]
# Paths are kept below these slacks in ps: 0, the misses alone, unless a run asks for the near-critical paths too.
set slack_below [dict create setup [env_or TIMING_SETUP_BELOW 0] hold [env_or TIMING_HOLD_BELOW 0]]
file mkdir $output
puts "$check: writing to $output"

# read this corner alone
foreach library [corner_libraries $platform $corner] {
  if {![file exists $library]} {
    fail_check $check "Liberty not found: $library"
  }
  read_liberty $library
}

# read the layout
set block [load_layout $check [env_or TIMING_LAYOUT ""]]

# stop on a cell without a timing view
# A master that has signal outputs but no Liberty would cut every path through it without a word.
set missing {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[llength [get_lib_cells -quiet */[$master getName]]] > 0} continue
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        lappend missing [$master getName]
        break
      }
    }
  }
}
set used {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $missing} { dict set used $name 1 }
}
if {[dict size $used] > 0} {
  fail_check $check "no Liberty at $corner for [join [dict keys $used] {, }]"
}

# take parasitics from SPEF or from the wires
set spef [env_or TIMING_SPEF ""]
if {$spef eq ""} {
  set spef $output/extracted.spef
  puts "$check: extracting parasitics into $spef"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} elseif {![file exists $spef]} {
  fail_check $check "parasitics not found: $spef"
}
puts "$check: parasitics from $spef"
read_spef $spef

# read the constraints on the built tree
set sdc [env_or TIMING_SDC ""]
if {$sdc eq "" || ![file exists $sdc]} {
  fail_check $check "constraints not found: '$sdc'"
}
puts "$check: constraints from $sdc"
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts "$check: clock [get_name $clock] period [get_property $clock period]"
}

# set the class patterns
# They match the endpoint name, where the flat netlist writes the hierarchy with dots.
set merge_pattern {^u_bank_[0-9]+\.(wr_|buffer_|cl_|ins_|ev_|u_hazard\.|u_wr_gate\.|u_buffer[01]_gate\.|u_ins_gate\.|u_cl_gate\.)}
set queue_pattern {^u_bank_queue_[0-9]+\.}
set sweeper_pattern {^u_sweeper\.}
set wheel_pattern {^u_wheel\.}
set reset_ports {rst_core_n rst_fabric_n}

# find the macros
# Their Liberty does not mark them as macros, so the layout's masters decide.
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set macro_names [$inst getName] 1 }
}
puts "$check: [dict size $macro_names] macros"
if {[dict size $macro_names] == 0} {
  fail_check $check "no macros in the layout"
}

proc pin_is_macro {pin} {
  if {[$pin is_top_level_port]} { return 0 }
  return [dict exists $::macro_names [get_full_name [$pin instance]]]
}

proc port_side {name} {
  if {[regexp {^(upd_|rel_)} $name]} { return west }
  if {[regexp {^exp_} $name]} { return east }
  if {[regexp {^time_now} $name]} { return time_now }
  return ""
}

# Return the class of one failing path.
proc path_class {side start end start_clock end_clock} {
  if {$side eq "hold"} { return hold }
  if {$start eq "" || $end eq ""} { return other }
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[$start is_top_level_port] && $start_name in $::reset_ports} { return crossing }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
  foreach pin [list $start $end] {
    if {[$pin is_top_level_port]} {
      set port [port_side [get_full_name $pin]]
      if {$port ne ""} { return "${port}_port" }
    }
  }
  if {[pin_is_macro $start]} { return macro_read }
  if {[pin_is_macro $end]} { return macro_write }
  if {[regexp $::merge_pattern $end_name]} { return merge_forward }
  if {[regexp $::queue_pattern $end_name]} { return bank_queue }
  if {[regexp $::sweeper_pattern $end_name]} { return sweeper }
  if {[regexp $::wheel_pattern $end_name]} { return wheel }
  return other
}

# Add the failing paths of one search to the rows, one for each endpoint, check and class.
proc collect_paths {side label args} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set below [dict get $::slack_below $side]
  set ends [find_timing_paths -path_delay $delay -slack_max $below -group_path_count 10000000 \
    -endpoint_path_count 1 {*}$args]
  set kept 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack]} {
      fail_check $::check "unreadable slack '$slack' on a $side path"
    }
    if {$slack >= $below} continue
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set class [path_class $side $start $end $start_clock $end_clock]
    set start_name [expr {$start eq "" ? "unknown" : [get_full_name $start]}]
    set end_name [expr {$end eq "" ? "unknown" : [get_full_name $end]}]
    set key [list $end_name $side $class]
    if {[dict exists $::seen $key]} continue
    dict set ::seen $key 1
    lappend ::rows [list $end_name $start_name $slack $side $class $start $end]
    incr kept
  }
  puts "$::check: $side, $label: [llength $ends] path ends, $kept new rows"
}

# gather the sources of the start point classes
set macro_outputs {}
foreach name [dict keys $macro_names] {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq "output"} { lappend macro_outputs $pin }
  }
}
set port_groups {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set group [port_side $name]
  if {$name in $reset_ports} { set group reset }
  if {$group ne ""} { dict lappend port_groups $group $port }
}

# collect the failing endpoints
# The first search keeps the worst path of every endpoint. The later ones also list an endpoint under a macro,
# port or crossing class when such a path misses there without being its worst, so one endpoint can stand in
# more than one class.
set classes {macro_read macro_write west_port east_port time_now_port sweeper merge_forward bank_queue wheel crossing hold other}
set rows {}
set seen {}
foreach side {setup hold} {
  puts "$check: searching $side paths with slack below [dict get $slack_below $side] ps"
  collect_paths $side "worst of every endpoint" -sort_by_slack
}
collect_paths setup "from macro outputs" -from $macro_outputs
dict for {group ports} $port_groups {
  collect_paths setup "from $group ports" -from $ports
}
collect_paths setup "from clk_core to clk_fabric" -from [get_clocks clk_core] -to [get_clocks clk_fabric]
collect_paths setup "from clk_fabric to clk_core" -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set rows [lsort -real -index 2 $rows]

# compare with the timer's own count of failing endpoints
set counts {}
foreach side {setup hold} delay {max min} {
  set unique {}
  set missing {}
  foreach row $rows {
    if {[lindex $row 3] ne $side} continue
    dict set unique [lindex $row 0] 1
    if {[lindex $row 2] < 0} { dict set missing [lindex $row 0] 1 }
  }
  set timer_count [sta::endpoint_violation_count $delay]
  dict set counts $side [dict size $unique]
  puts "$check: $side endpoints [dict size $unique] listed, [dict size $missing] of them missing, timer counts\
    $timer_count missing"
  if {[dict size $missing] != $timer_count} {
    fail_check $check "$side list has [dict size $missing] missing endpoints, the timer counts $timer_count"
  }
}

# write the endpoint table
set table [open $output/endpoints.tsv w]
puts $table [join {endpoint start_point slack_ps check class} \t]
foreach row $rows {
  lassign $row end_name start_name slack side class
  puts $table [join [list $end_name $start_name [format %.1f $slack] $side $class] \t]
}
close $table
puts "$check: written $output/endpoints.tsv"

# write the summary
set period [get_property [get_clocks clk_core] period]
set summary [open $output/summary.tsv w]
puts $summary "# mode $mode, corner $corner, clk_core period $period ps"
puts $summary "# layout [env_or TIMING_LAYOUT {}]"
puts $summary "# setup endpoints [dict get $counts setup] below [dict get $slack_below setup] ps, hold endpoints\
  [dict get $counts hold] below [dict get $slack_below hold] ps (an endpoint can count in two classes)"
puts $summary [join {class endpoints worst_ps} \t]
foreach class $classes {
  set members [lsearch -all -inline -exact -index 4 $rows $class]
  set worst [expr {[llength $members] ? [format %.1f [lindex $members 0 2]] : "-"}]
  puts $summary [join [list $class [llength $members] $worst] \t]
  puts [format "%s: %-14s %6d %10s" $check $class [llength $members] $worst]
}

# name the unclassified ones by module
set modules {}
foreach row [lsearch -all -inline -exact -index 4 $rows other] {
  set module [lindex [split [lindex $row 0] ./] 0]
  dict incr modules $module
}
dict for {module count} $modules {
  puts $summary "# other: $count at $module"
  puts "$check: other, $count at $module"
}
close $summary
puts "$check: written $output/summary.tsv"

# report the worst paths of each class
set paths $output/paths.rpt
file delete $paths
foreach class $classes {
  set members [lrange [lsearch -all -inline -exact -index 4 $rows $class] 0 [expr {$report_count - 1}]]
  foreach row $members {
    lassign $row end_name start_name slack side class start end
    if {$start eq "" || $end eq ""} continue
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    set channel [open $paths a]
    puts $channel "\n==== $class, $side, slack [format %.1f $slack] ps\n"
    close $channel
    report_checks -from $start -to $end -path_delay $delay -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 >> $paths
  }
  puts "$check: reported [llength $members] $class paths"
}
puts "$check: written $paths"
