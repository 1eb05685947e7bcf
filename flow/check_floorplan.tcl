# Floorplan and scan check

# Usage: openroad -exit flow/check_floorplan.tcl, with CHECK_DEF naming the placed DEF,
# PLATFORM_DIR the run-time kit settings and CHECK_NETLIST the synthesized netlist.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(PLATFORM_DIR)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc read_make_variables {path} {
  set values {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $channel
  return $values
}

# design
puts "check: reading $::env(CHECK_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]

# outline
set grid 0.256
verdict [expr {[$die dx] % round($grid * $dbu) == 0 && [$die dy] % round($grid * $dbu) == 0}] \
  [format "die %.3f x %.3f um on the %.3f um grid" $width $height $grid]
verdict [expr {abs($height / $width - 1.5) < 0.001}] [format "aspect ratio %.4f" [expr {$height / $width}]]

# utilization by the plan's definition
# Cells that synthesis did not make (taps, fill, tree and repair buffers) are left out, scan gates are counted.
set netlist_names {}
set channel [open $::env(CHECK_NETLIST)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s+[A-Za-z]\S*\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> name]} {
    dict set netlist_names [string trimleft $name \\] 1
  }
}
close $channel
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $netlist_names [string map {\\ {}} [$inst getName]]] || [string match scan_out_gate_* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The compact derivative's outline is set by its area target, so its settings give another target.
set target 52.0
if {[info exists ::env(UTILIZATION_TARGET_PCT)] && $::env(UTILIZATION_TARGET_PCT) ne ""} {
  set target $::env(UTILIZATION_TARGET_PCT)
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
verdict [expr {abs($utilization - $target) <= 1.0}] \
  [format "utilization %.2f%% (cells %.0f um2, macros %.0f um2), target %g%% within 1 point" \
    $utilization $cell_area $macro_area $target]

# macros, orientation by role
set record_faces {0 R180 1 MX 2 R180 3 MX 4 MY 5 R0 6 MY 7 R0}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set orient [$inst getOrient]
  lappend macro_boxes [$inst getBBox]
  verdict [expr {$orient in {R0 R180 MX MY}}] "$name not turned by 90 degrees ($orient)"
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {u_bank_([0-9]+).u_record} $name -> bank]} {
    verdict [expr {$orient eq [dict get $record_faces $bank]}] "$name $orient, pins toward its channel and read data toward the spine"
  } elseif {[regexp {u_bank_([0-9]+).u_state} $name -> bank]} {
    set south [expr {$bank < 4}]
    set allowed [expr {$south ? {MX R180} : {R0 MY}}]
    verdict [expr {$orient in $allowed && ($centre_y < $height / 2) == $south}] "$name $orient in the [expr {$south ? "south" : "north"}] row"
  } elseif {[regexp {u_export_queue} $name]} {
    verdict [expr {$orient eq "R0"}] "$name $orient, pins facing west"
  } elseif {[regexp {u_wheel_a} $name]} {
    verdict [expr {$orient eq "MY"}] "$name $orient, pins facing the sweeper"
  } elseif {[regexp {u_wheel_b} $name]} {
    verdict [expr {$orient eq "R0"}] "$name $orient, pins facing the sweeper"
  } else {
    verdict 0 "$name has no planned place"
  }
}

# keep-outs around the macros
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no cell inside a macro ($intruders found)"
set rows_over 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      incr rows_over
    }
  }
}
verdict [expr {$rows_over == 0}] "no placement row under a macro ($rows_over found)"

# pins, sides and layers
set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin_boxes [$bterm getBPins]
  if {![llength $pin_boxes]} {
    lappend pin_faults "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pin_boxes 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  if {[$shape xMin] == [$die xMin]} {
    set side west
  } elseif {[$shape xMax] == [$die xMax]} {
    set side east
  } elseif {[$shape yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  if {[regexp {^(upd_|rel_)} $name]} {
    set want {west M4}
  } elseif {[regexp {^exp_} $name]} {
    set want {east M4}
  } else {
    set want {north M5}
  }
  if {[list $side $layer] ne $want} {
    lappend pin_faults "$name on $side $layer, wanted $want"
  }
}
verdict [expr {![llength $pin_faults]}] "pin sides and layers ([llength $pin_faults] wrong[expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {, }]" : ""}])"

# routing settings
set flow [read_make_variables $root/flow/config.mk]
set kit [read_make_variables $platform/config.mk]
verdict [expr {[dict get $flow MAX_ROUTING_LAYER] eq "M7"}] "signal routing up to M7 ([dict get $flow MAX_ROUTING_LAYER])"
verdict [expr {[dict get $kit MIN_CLK_ROUTING_LAYER] eq "M6" && [dict get $kit MAX_CLK_ROUTING_LAYER] eq "M7"}] \
  "clock trunks on M6 to M7 ([dict get $kit MIN_CLK_ROUTING_LAYER] to [dict get $kit MAX_CLK_ROUTING_LAYER])"

# reserved tracks
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    dict set reserved [lindex $tracks $index] 1
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    set centre [expr {[$layer getDirection] eq "HORIZONTAL" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
    if {[dict exists $reserved $centre]} { incr covered }
  }
  verdict [expr {$covered == [dict size $reserved]}] "$layer_name reserved tracks obstructed ($covered of [dict size $reserved])"
  set blocked 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
        set low [expr {[$layer getDirection] eq "HORIZONTAL" ? [$shape yMin] : [$shape xMin]}]
        set high [expr {[$layer getDirection] eq "HORIZONTAL" ? [$shape yMax] : [$shape xMax]}]
        foreach position [dict keys $reserved] {
          if {$position > $low && $position < $high} { incr blocked }
        }
      }
    }
  }
  verdict [expr {$blocked == 0}] "no supply shape on a reserved $layer_name track ($blocked found)"
}

# Tell a port from an instance pin by the object's type.
proc is_port {object} {
  return [string match *dbBTerm $object]
}

# Follow a net back to what drives it, through buffers and inverters that repair may have added.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} { return $driver }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# scan chains, traced from each scan output back to its scan input
set previous {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  incr scan_flops
  dict set previous [$inst getName] [source_of [[$inst findITerm SI] getNet]]
}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set gate_pin [source_of [$bterm getNet]]
  set gated 0
  set load ""
  if {$gate_pin ne "" && ![is_port $gate_pin] && [string match AND2* [[[$gate_pin getInst] getMaster] getName]]} {
    set gate [$gate_pin getInst]
    foreach pin {A B} {
      set driver [source_of [[$gate findITerm $pin] getNet]]
      if {[is_port $driver] && [$driver getName] eq "test_mode"} {
        set gated 1
      } elseif {$driver ne "" && ![is_port $driver]} {
        set load $driver
      }
    }
  }
  set length 0
  set clocks {}
  set tail ""
  set head_port ""
  while {$load ne "" && ![is_port $load] && [string match SDFH* [[[$load getInst] getMaster] getName]] && $length <= $scan_flops} {
    set inst [$load getInst]
    if {$tail eq ""} { set tail [$inst getName] }
    incr length
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set load [dict get $previous [$inst getName]]
  }
  if {$load ne "" && [is_port $load]} { set head_port [$load getName] }
  incr chained $length
  set ok [expr {$gated && $length > 0 && $length <= 1000 && [dict size $clocks] == 1 && $head_port eq "scan_in\[$index\]" && ![string match *first_stage* $tail]}]
  verdict $ok "chain $index: $length flops on [join [dict keys $clocks] {, }] from $head_port, scan_out\[$index\] = tail AND test_mode"
}
verdict [expr {$chained == $scan_flops}] "every scan flop on a chain ($chained of $scan_flops)"

# padding rule
set padded {}
set channel [open $platform/rules.tcl]
regexp {set ::rule_padded_masters \{([^\}]*)\}} [read $channel] -> padded
close $channel
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
}
set crowded 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x_min x_max master
    if {$master ni $padded} continue
    if {$index > 0 && $x_min - [lindex $cells [expr {$index - 1}] 1] < $site_width} { incr crowded }
    if {$index < [llength $cells] - 1 && [lindex $cells [expr {$index + 1}] 0] - $x_max < $site_width} { incr crowded }
  }
}
verdict [expr {$crowded == 0}] "a free site on each side of every padded cell ($crowded sides short)"

puts "check: $failures failures"
exit [expr {$failures ? 1 : 0}]
