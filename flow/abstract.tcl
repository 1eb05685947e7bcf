# Block abstract with the reserved tracks open

set layout $::env(VIEWS_LAYOUT)
set lef_path $::env(VIEWS_LEF)
puts "abstract: reading $layout"
read_db $layout

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set design [$block getName]

set digits [expr {int(ceil(log10($dbu)))}]

proc microns {value} {
  set text [format %.${::digits}f [expr {double($value) / $::dbu}]]
  return [string trimright [string trimright $text 0] .]
}

proc rect_text {xlo ylo xhi yhi} {
  return "RECT [microns $xlo] [microns $ylo] [microns $xhi] [microns $yhi] ;"
}

# find the reserved tracks
# Every fourth track of the preferred direction, counted from the first, stays open for the chip.
# The open band around a track is the wire and the layer's spacing on both sides, so that a chip
# route on it keeps its spacing to the obstruction. The pattern goes on into the abutting slices,
# so the band of the next slice's first track also stays open along the east and north edges.
set reserved [dict create]
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "abstract: no track grid on $layer_name"
  }
  set direction [$layer getDirection]
  if {$direction eq "HORIZONTAL"} {
    set tracks [lsort -integer -unique [$grid getGridY]]
  } else {
    set tracks [lsort -integer -unique [$grid getGridX]]
  }
  set keep_open [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {$direction eq "HORIZONTAL"} {
    set die_end [$die yMax]
  } else {
    set die_end [$die xMax]
  }
  set step [expr {[lindex $tracks 4] - [lindex $tracks 0]}]
  set bands {}
  for {set track [lindex $tracks 0]} {$track - $keep_open < $die_end} {incr track $step} {
    lappend bands [list [expr {$track - $keep_open}] [expr {$track + $keep_open}]]
  }
  dict set reserved $layer_name [list $direction $bands]
  puts [format "abstract: %s %s, %d open bands every %s um from %s um, %s um on each side of the track" \
    $layer_name $direction [llength $bands] [microns $step] [microns [lindex $tracks 0]] [microns $keep_open]]
}

# Return the open band that a span crosses, or an empty list
# Bands are sorted and apart, so only the last band starting below the span's end can cross it.
proc open_band {layer_name low high} {
  lassign [dict get $::reserved $layer_name] direction bands
  set index [lsearch -integer -sorted -bisect -index 0 $bands [expr {$high - 1}]]
  if {$index >= 0 && [lindex $bands $index 1] > $low} {
    return [lindex $bands $index]
  }
  return {}
}

# Return the routing-layer boxes of a wire, as {layer xlo ylo xhi yhi}
proc wire_boxes {wire} {
  set boxes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![$shape isVia]} {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set point [odb::dbWirePathShape_point_get $path_shape]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$point getX] + [$box xMin]}] \
            [expr {[$point getY] + [$box yMin]}] [expr {[$point getX] + [$box xMax]}] \
            [expr {[$point getY] + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

# Return the routing-layer boxes of a special wire, vias expanded
proc special_boxes {swire} {
  set boxes {}
  foreach box [$swire getWires] {
    if {![$box isVia]} {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    foreach via_box [$via getBoxes] {
      set layer [$via_box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
      }
    }
  }
  return $boxes
}

# collect the block's own metal
# Layers in use come from wires, special wires, pins and the cells' masters. Shapes on M6 and M7
# that reach into an open band are kept as obstructions of their own, so the check sees them.
# The supply straps on the pin layers are given as pins and obstruct nothing else there.
set pin_layers {M8 M9}
set used_layers [dict create]
set signal_layers [dict create]
set intruders {}
set supply_boxes [dict create]
set shape_count 0

# Note one box of the block's metal
proc note_box {net_name box} {
  lassign $box layer_name xlo ylo xhi yhi
  dict set ::used_layers $layer_name 1
  incr ::shape_count
  if {![dict exists $::reserved $layer_name]} {
    return
  }
  if {[lindex [dict get $::reserved $layer_name] 0] eq "HORIZONTAL"} {
    set band [open_band $layer_name $ylo $yhi]
  } else {
    set band [open_band $layer_name $xlo $xhi]
  }
  if {$band ne ""} {
    lappend ::intruders [list $net_name {*}$box]
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach box [wire_boxes $wire] {
      note_box [$net getName] $box
      dict set signal_layers [lindex $box 0] 1
    }
  }
  foreach swire [$net getSWires] {
    foreach box [special_boxes $swire] {
      note_box [$net getName] $box
    }

    # keep the supply straps on the pin layers as pin shapes
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $pin_layers} {
        dict lappend supply_boxes [$net getName] [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      note_box [$bterm getName] [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# add the layers of the placed masters
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    dict set used_layers [[$box getTechLayer] getName] 1
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set used_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
set obstructed_layers {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING" && [dict exists $used_layers $name] && $name ni $pin_layers} {
    lappend obstructed_layers $name
  }
}
foreach name $pin_layers {
  if {[dict exists $signal_layers $name]} {
    error "abstract: signal wires on $name, which the abstract leaves open"
  }
}
puts "abstract: $shape_count shapes, obstructed layers: $obstructed_layers"
puts "abstract: [llength $intruders] shapes of the block reach into an open band"
foreach intruder [lrange $intruders 0 19] {
  lassign $intruder net_name layer_name xlo ylo xhi yhi
  puts "  $net_name: $layer_name [rect_text $xlo $ylo $xhi $yhi]"
}

# write the header
set lef [open $lef_path w]
puts $lef "# Abstract of $design from [file tail $layout], reserved M6 and M7 tracks open"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

# write the signal pins
set pin_count 0
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [$bterm getSigType] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      puts $lef "      LAYER [[$box getTechLayer] getName] ;"
      puts $lef "        [rect_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr pin_count
}
puts "abstract: $pin_count signal pins"

# write the supply straps as pins
set supply_nets [lsort [lmap net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { $net getName } else { continue }
}]]
if {[llength $supply_nets] == 0} {
  error "abstract: no supply net"
}
foreach net_name $supply_nets {
  set net [$block findNet $net_name]
  if {![dict exists $supply_boxes $net_name]} {
    error "abstract: no strap of $net_name on $pin_layers"
  }
  puts $lef "  PIN $net_name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE [$net getSigType] ;"
  puts $lef "    PORT"
  foreach layer_name [lreverse $pin_layers] {
    set boxes [lsearch -all -inline -index 0 [dict get $supply_boxes $net_name] $layer_name]
    if {[llength $boxes] == 0} {
      error "abstract: no $layer_name strap of $net_name"
    }
    puts $lef "      LAYER $layer_name ;"
    foreach box [lsort -integer -index 2 [lsort -integer -index 1 [lsort -unique $boxes]]] {
      puts $lef "        [rect_text {*}[lrange $box 1 end]]"
    }
    puts "abstract: $net_name, [llength [lsort -unique $boxes]] straps on $layer_name"
  }
  puts $lef "    END"
  puts $lef "  END $net_name"
}

# write the obstructions
# Layers below M6 are obstructed whole. M6 and M7 are obstructed between the open bands, and
# any shape that reaches into a band is written on top.
puts $lef "  OBS"
foreach layer_name $obstructed_layers {
  puts $lef "    LAYER $layer_name ;"
  if {![dict exists $reserved $layer_name]} {
    puts $lef "      [rect_text [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
    continue
  }
  lassign [dict get $reserved $layer_name] direction bands
  if {$direction eq "HORIZONTAL"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set start $low
  set strips 0
  foreach band [concat $bands [list [list $high $high]]] {
    set stop [expr {min([lindex $band 0], $high)}]
    if {$stop > $start} {
      if {$direction eq "HORIZONTAL"} {
        puts $lef "      [rect_text [$die xMin] $start [$die xMax] $stop]"
      } else {
        puts $lef "      [rect_text $start [$die yMin] $stop [$die yMax]]"
      }
      incr strips
    }
    set start [expr {max($start, [lindex $band 1])}]
  }
  foreach intruder [lsearch -all -inline -index 1 $intruders $layer_name] {
    puts $lef "      [rect_text {*}[lrange $intruder 2 end]]"
  }
  puts "abstract: $layer_name obstructed in $strips strips between [llength $bands] open bands"
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef
puts "abstract: written $lef_path"
