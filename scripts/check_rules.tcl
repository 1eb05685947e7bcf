# Manufacturability rules on a routed layout

source [file join [file dirname [info script]] load_design.tcl]

set block [load_layout check-rules [env_or RULES_LAYOUT ""]]
set report_path [env_or RULES_REPORT build/checks/rules.rpt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failed_rules {}

proc say {text} {
  puts $text
  puts $::report $text
}

proc box_text {box} {
  set dbu [$::block getDefUnits]
  return [format "(%.3f %.3f) (%.3f %.3f)" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMax]) / $dbu}]]
}

# Return the wire segments and via metal boxes of a net, as {layer kind xlo ylo xhi yhi}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] via [expr {$x + [$box xMin]}] \
              [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] wire [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

say "check-rules: [$block getName] from [env_or RULES_LAYOUT {}]"

# Check the database is routed
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
say "check-rules: $routed_nets routed nets"
if {$routed_nets == 0} {
  say "FAIL routed: the layout has no signal wiring, so trunk layers and reserved tracks cannot be measured"
  lappend failed_rules routed
}

# Return whether a buffer or inverter of the clock tree lies below a net, through clock gates too, and
# record the answer for every net of the tree. Such a net is a trunk net, every other net a leaf net.
proc trace_tree {net} {
  set name [$net getName]
  if {[dict exists $::tree_nets $name]} {
    return [lindex [dict get $::tree_nets $name] 0]
  }
  dict set ::tree_nets $name [list 0 0 $net]
  set trunk 0
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp $::tree_masters $master]} {
      continue
    }
    set gate [string match ICG* $master]
    if {!$gate} {
      set trunk 1
    }
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [trace_tree [$output getNet]]} {
        set trunk 1
        if {$gate} {
          set gated 1
        }
      }
    }
  }
  dict set ::tree_nets $name [list $trunk $gated $net]
  return $trunk
}

# Trace the clock trees from their ports, through buffers, inverters and clock gates
say "\n== Clock trunks on M6 and M7 =="
set tree_masters {^(BUF|CKBUF|INV|CKINV|ICG)}
set tree_nets [dict create]
foreach port [env_or CLOCK_PORTS {clk_core clk_fabric}] {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    say "FAIL trunk: clock port $port not found"
    lappend failed_rules trunk
    continue
  }
  trace_tree [$bterm getNet]
}
set trunk_nets {}
set gated_trunks [dict create]
dict for {name entry} $tree_nets {
  lassign $entry trunk gated net
  if {$trunk} {
    lappend trunk_nets $net
  }
  if {$gated} {
    dict set gated_trunks $name 1
  }
}
say "check-rules: [dict size $tree_nets] clock nets, [llength $trunk_nets] trunk nets, [dict size $gated_trunks] of them\
 with buffers behind a clock gate"

# Measure trunk wiring below M6. A wire there counts as part of a via stack when it lies within
# 1 um of a pin of its net, which covers the router's pin access but no trunk run.
set stack_margin [expr {round([env_or STACK_MARGIN_UM 1.0] * [$block getDefUnits])}]
set low_layers {M1 M2 M3 M4 M5}
set trunk_misses 0
set gated_misses 0
set unrouted_trunks 0
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted_trunks
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach shape [net_shapes $net] {
    lassign $shape layer kind xlo ylo xhi yhi
    if {$kind ne "wire" || $layer ni $low_layers} {
      continue
    }
    set near_pin 0
    foreach pin $pins {
      if {$xlo >= [$pin xMin] - $stack_margin && $xhi <= [$pin xMax] + $stack_margin &&
          $ylo >= [$pin yMin] - $stack_margin && $yhi <= [$pin yMax] + $stack_margin} {
        set near_pin 1
        break
      }
    }
    if {!$near_pin} {
      incr trunk_misses
      set gated [dict exists $gated_trunks [$net getName]]
      if {$gated} {
        incr gated_misses
      }
      if {($gated && $gated_misses > 50) || $trunk_misses - $gated_misses > 50} {
        continue
      }
      set dbu [$block getDefUnits]
      say [format "  %s: %s wire (%.3f %.3f) (%.3f %.3f) away from its pins%s" [$net getName] $layer \
        [expr {double($xlo) / $dbu}] [expr {double($ylo) / $dbu}] \
        [expr {double($xhi) / $dbu}] [expr {double($yhi) / $dbu}] [expr {$gated ? ", buffers behind a clock gate below" : ""}]]
    }
  }
}
if {[llength $trunk_nets] == 0} {
  say "FAIL trunk: no trunk net found below the clock ports"
  lappend failed_rules trunk
} elseif {$trunk_misses > 0 || $unrouted_trunks > 0} {
  say "FAIL trunk: $trunk_misses trunk wires below M6 ($gated_misses on nets with buffers behind a clock gate),\
 $unrouted_trunks trunk nets without wiring"
  lappend failed_rules trunk
} else {
  say "PASS trunk: [llength $trunk_nets] trunk nets, no wire below M6 beyond stacks to pins"
}

# Collect the reserved tracks of M6 and M7
say "\n== Reserved M6 and M7 tracks =="
set reserved [dict create]
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set name [$layer getName]
  if {$name ni {M6 M7}} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [lsort -integer -unique [$grid getGridY]]
  } else {
    set tracks [lsort -integer -unique [$grid getGridX]]
  }
  set picked {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend picked [lindex $tracks $index]
  }
  set half [expr {[$layer getWidth] / 2}]
  dict set reserved $name [list [$layer getDirection] $half $picked]
  say [format "check-rules: %s %s, %d reserved of %d tracks, first at %.3f um" $name [$layer getDirection] \
    [llength $picked] [llength $tracks] [expr {double([lindex $picked 0]) / [$block getDefUnits]}]]
}
foreach name {M6 M7} {
  if {![dict exists $reserved $name]} {
    say "FAIL track: no track grid on $name"
    lappend failed_rules track
  }
}

# Report whether a box on a layer crosses one of its reserved tracks
proc on_reserved {name xlo ylo xhi yhi} {
  if {![dict exists $::reserved $name]} {
    return 0
  }
  lassign [dict get $::reserved $name] direction half tracks
  if {$direction eq "HORIZONTAL"} {
    set low $ylo
    set high $yhi
  } else {
    set low $xlo
    set high $xhi
  }
  set index [lsearch -integer -sorted -bisect $tracks [expr {$high + $half - 1}]]
  if {$index < 0} {
    return 0
  }
  set track [lindex $tracks $index]
  return [expr {$track - $half < $high && $track + $half > $low}]
}

# Count a shape on a reserved track, listing the first fifty
proc track_miss {text} {
  incr ::track_misses
  if {$::track_misses <= 50} {
    say "  $text on a reserved track"
  }
}

# Look at every wire, via, strap and pin on M6 and M7
set track_misses 0
set track_shapes 0
set dbu [$block getDefUnits]
foreach net [$block getNets] {
  foreach shape [net_shapes $net] {
    lassign $shape layer kind xlo ylo xhi yhi
    if {$layer ni {M6 M7}} {
      continue
    }
    incr track_shapes
    if {[on_reserved $layer $xlo $ylo $xhi $yhi]} {
      track_miss [format "%s: %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer $kind \
        [expr {double($xlo) / $dbu}] [expr {double($ylo) / $dbu}] \
        [expr {double($xhi) / $dbu}] [expr {double($yhi) / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M6 M7}} {
          incr track_shapes
          if {[on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            track_miss "[$bterm getName]: $layer pin [box_text $box]"
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set center [$box getViaXY]
        set x [lindex $center 0]
        set y [lindex $center 1]
        foreach via_box [$via getBoxes] {
          set layer [[$via_box getTechLayer] getName]
          if {$layer in {M6 M7}} {
            incr track_shapes
            if {[on_reserved $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                   [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]} {
              track_miss [format "%s: %s strap via at (%.3f %.3f)" [$net getName] $layer \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
          }
        }
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        incr track_shapes
        set layer [[$box getTechLayer] getName]
        if {[on_reserved $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          track_miss "[$net getName]: $layer strap [box_text $box]"
        }
      }
    }
  }
}
if {$track_misses > 0} {
  say "FAIL track: $track_misses of $track_shapes shapes on M6 and M7 cross reserved tracks"
  lappend failed_rules track
} elseif {[dict size $reserved] == 2} {
  say "PASS track: none of $track_shapes shapes on M6 and M7 crosses a reserved track"
}

# List the masters that need padding
say "\n== Placement padding =="
set listed_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= 5 || [regexp {^(SDF|ICG)} [$master getName]]} {
      dict set listed_masters [$master getName] 1
    }
  }
}

# Map the rows and their occupants; fill and decap count as free sites
set rows [dict create]
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
if {[dict size $rows] == 0} {
  say "FAIL padding: the layout has no rows"
  lappend failed_rules padding
}
set occupants [dict create]
set first_row [tcl::mathfunc::min {*}[dict keys $rows]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set row_y [expr {$first_row + ([$box yMin] - $first_row) / $row_height * $row_height}]
  for {} {$row_y < [$box yMax]} {incr row_y $row_height} {
    if {[dict exists $rows $row_y]} {
      dict lappend occupants $row_y [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}
set left_edges [dict create]
dict for {row_y list} $occupants {
  set list [lsort -integer -index 0 $list]
  dict set occupants $row_y $list
  dict set left_edges $row_y [lmap occupant $list {lindex $occupant 0}]
}

# Return the occupant overlapping a strip of a row, or "edge" where the strip leaves the rows.
# A cell against a row end or a macro has no free site there, so that side fails too.
proc strip_owner {row_y xlo xhi self} {
  set inside 0
  foreach segment [dict get $::rows $row_y] {
    if {$xlo >= [lindex $segment 0] && $xhi <= [lindex $segment 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return edge
  }
  set list [dict get $::occupants $row_y]
  set index [lsearch -integer -sorted -bisect [dict get $::left_edges $row_y] $xlo]
  for {set index [expr {max($index, 0)}]} {$index < [llength $list]} {incr index} {
    lassign [lindex $list $index] left right name
    if {$left >= $xhi} {
      break
    }
    if {$right > $xlo && $name ne $self} {
      return $name
    }
  }
  return ""
}

set padded 0
set padding_misses 0
foreach inst [$block getInsts] {
  if {![dict exists $listed_masters [[$inst getMaster] getName]]} {
    continue
  }
  incr padded
  set box [$inst getBBox]
  set row_y [$box yMin]
  if {![dict exists $occupants $row_y]} {
    incr padding_misses
    say "  [$inst getName]: not on a row"
    continue
  }
  set left [strip_owner $row_y [expr {[$box xMin] - $site_width}] [$box xMin] [$inst getName]]
  set right [strip_owner $row_y [$box xMax] [expr {[$box xMax] + $site_width}] [$inst getName]]
  foreach side {left right} {
    set owner [set $side]
    if {$owner ne ""} {
      incr padding_misses
      if {$padding_misses <= 50} {
        say "  [$inst getName] ([[$inst getMaster] getName]): no free site on the $side, next to $owner"
      }
    }
  }
}
say "check-rules: [dict size $listed_masters] masters need padding, $padded instances placed"
if {$padding_misses > 0} {
  say "FAIL padding: $padding_misses sides without a free site"
  lappend failed_rules padding
} elseif {$padded == 0} {
  say "FAIL padding: no instance of a listed master"
  lappend failed_rules padding
} else {
  say "PASS padding: $padded cells with a free site on each side"
}

# Close the report
say ""
if {[llength $failed_rules] > 0} {
  say "FAIL check-rules: [lsort -unique $failed_rules]"
  close $report
  exit 1
}
say "PASS check-rules"
close $report
