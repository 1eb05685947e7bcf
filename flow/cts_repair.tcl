# Timing repair after the clock tree

set block [ord::get_db_block]

# Follow a net back through buffers, and return the port at its root, or nothing behind any other cell.
proc buffered_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# collect ungated tree nets
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set port [buffered_root $net]
  if {$port ni {clk_core clk_fabric}} continue
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lassign [$inst getLocation] x y
  dict lappend tree_nets $port [list $x $y $arrival $net]
}

# measure mean register latency
set latency {}
foreach port [dict keys $tree_nets] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  dict set latency $port [expr {$total / max($count, 1)}]
  puts [format "cts: %d ungated tree nets on %s, mean register latency %.1f ps" \
    [llength [dict get $tree_nets $port]] $port [dict get $latency $port]]
}

# Hang every SRAM clock pin on the register tree through buffers of its own.
# The registers near most macros sit behind clock gates, so the nearest ungated net is a level or two above
# the leaves. A strong buffer at that net's driver keeps the long branch off the tree, and a short chain beside
# the macro makes up the rest of the mean register latency.
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set chain_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set ::macro_clock_buffers 0

# Put a new buffer between a pin and its net, at a place in dbu.
proc insert_clock_buffer {pin master x y} {
  set block [ord::get_db_block]
  set index $::macro_clock_buffers
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block macro_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$pin getNet]
  $pin disconnect
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr ::macro_clock_buffers
}

# Tell whether a place in dbu lies on a macro or within 3 um of one.
proc near_macro {x y} {
  set margin [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

foreach entry $::macro_clock_pins {
  lassign $entry pin port
  set target [dict get $latency $port]
  set macro [$pin getInst]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # choose the feeding net
  # A branch costs about 35 ps at its ends and 0.5 ps for each um between them, so a distant net must be that
  # much earlier. Without the distance term the macros in the corners took nets 140 um away and arrived 70 ps late.
  set best ""
  foreach candidate [dict get $tree_nets $port] {
    lassign $candidate x y arrival net
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    if {$arrival > $target - 35.0 - 0.5 * $distance} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_x $x
      set best_y $y
    }
  }
  if {$best eq ""} {
    error "cts: no tree net early enough to feed [$macro getName]"
  }
  $pin connect $best
  insert_clock_buffer $pin $branch_master $best_x $best_y

  # Repeat the branch every 40 um, from the feeding net towards the macro.
  # A repeater that would land on or beside a macro slides back along the branch, because legalizing it
  # there puts it in the crowded mouth of a channel.
  set repeaters [expr {int($best_distance / 40.0)}]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set fraction [expr {double($step) / ($repeaters + 1)}]
    while {$fraction > 0.05} {
      set x [expr {round($best_x + ($pin_x - $best_x) * $fraction)}]
      set y [expr {round($best_y + ($pin_y - $best_y) * $fraction)}]
      if {![near_macro $x $y]} break
      set fraction [expr {$fraction - 0.02}]
    }
    insert_clock_buffer $pin $branch_master $x $y
  }

  # add buffers until within 8 ps
  set macro_box [$macro getBBox]
  if {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax])} {
    set chain_x [expr {[$macro_box xMin] - 2 * $dbu}]
  } else {
    set chain_x [expr {[$macro_box xMax] + $dbu}]
  }
  estimate_parasitics -placement
  set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  set chain 0
  while {$target - $arrival > 8.0 && $chain < 12} {
    insert_clock_buffer $pin $chain_master $chain_x $pin_y
    incr chain
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$macro getName]/clk] arrival_max_rise]
  }
  puts [format "cts: %-32s fed from %-26s %5.1f um away, %d buffers beside it, at %.1f ps against %.1f ps" \
    [$macro getName] [$best getName] $best_distance $chain $arrival $target]
}
global_connect

# Put a chain of buffers between a net and some of its load pins, placed at the first pin.
proc insert_chain {pins master count prefix} {
  set block [ord::get_db_block]
  set source [[lindex $pins 0] getNet]
  lassign [[[lindex $pins 0] getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    set source $net
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $source
  }
}

# Delay the fabric reset into its synchronizer.
# In shift mode the reset pin is timed as data against clk_fabric, whose short tree leaves its removal check about 30 ps short at every corner.
set reset_pins {}
foreach name {u_reset_sync_fabric.first_stage u_reset_sync_fabric.second_stage} {
  foreach inst [$block getInsts] {
    if {[string match "${name}*" [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "SETN"} { lappend reset_pins $iterm }
      }
    }
  }
}
insert_chain $reset_pins [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] 4 fabric_reset_delay
puts "cts: [llength $reset_pins] fabric reset synchronizer pins delayed"

# Buffer the ports that the scan stitching left wired straight to logic.
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set unbuffered 0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
    if {[$bterm getIoType] eq "INPUT" && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered || [$bterm getName] in {clk_core clk_fabric}} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2 * $dbu}]
  $buffer setPlacementStatus PLACED
  # The port keeps its net, so that the netlist names it as before, and the logic moves to the new net.
  set inner_net [odb::dbNet_create $block port_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  }
  puts "cts: buffer added at port [$bterm getName]"
}
global_connect

# Keep the buffers placed here, which timing repair would otherwise take out again.
set_dont_touch [get_cells {macro_clock_buffer_* fabric_reset_delay_buffer_* port_buffer_*}]

# read constraints against the tree
set ::clock_tree_built 1
source $::env(FEX_SDC)

# Leave scan_en free in the flow, so that hold repair also covers the shift paths into the scan inputs.
unset_case_analysis [get_ports scan_en]

# Give each scan input its shift-mode hold budget on the clock of its chain, so that hold repair reaches the first flop.
# The budget is taken 20 ps early, because sign-off measures the mean clock arrival in shift mode and read these paths about 12 ps worse.
unset_case_analysis [get_ports {scan_in[*]}]
proc first_register {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # compare names as the timer writes them, without escapes
    if {[string match SDF* $master]} { return [string map {\\ {}} [$inst getName]] }
    if {[string match BUF* $master]} {
      set found [first_register [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}
set fabric_registers [lmap cell [all_registers -cells -clock clk_fabric] {get_full_name $cell}]
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set chain_clock $core_clock
  if {[first_register [$bterm getNet]] in $fabric_registers} {
    set chain_clock $fabric_clock
  }
  set_input_delay {*}$chain_clock -min -20 [get_ports [$bterm getName]]
}

estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# repair setup and hold at both corners
# Raise the buffer cap, because the hold buffers of the shift paths alone pass the default of 20% of the instances.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# report tree and slack
report_clock_skew -setup
report_clock_skew -hold
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
