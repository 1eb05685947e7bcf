# Macro straps, grid vias and reserved tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Collect a net's wires on one layer as boxes, each tagged with whether it is a macro strap.
proc strap_boxes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    set own [expr {[lsearch -exact $::macro_straps $swire] >= 0}]
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $own]
    }
  }
  return $boxes
}

# Check that a via's metal at a place lies inside both wires, so that no cut lands where two wires only touch.
proc fits {via x y low high} {
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "CUT"} continue
    set wire [expr {[$layer getName] eq $::lower_layer ? $low : $high}]
    lassign $wire wx1 wy1 wx2 wy2
    if {$x + [$shape xMin] < $wx1 || $x + [$shape xMax] > $wx2 || $y + [$shape yMin] < $wy1 || $y + [$shape yMax] > $wy2} {
      return 0
    }
  }
  return 1
}

# Put cuts of one via where the wires of two layers cross.
# Cuts go across the overlap at the given offsets in x, and along it at the given pitch in y.
proc add_crossing_vias {net lower upper via_name x_offsets y_pitch only_own} {
  set via [[ord::get_db_tech] findVia $via_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set added 0
  set upper_boxes [strap_boxes $net $upper]
  set ::lower_layer $lower
  foreach low [strap_boxes $net $lower] {
    lassign $low lx1 ly1 lx2 ly2 lown
    foreach high $upper_boxes {
      lassign $high hx1 hy1 hx2 hy2 hown
      if {$only_own && !$lown && !$hown} continue
      set x1 [expr {max($lx1, $hx1)}]
      set x2 [expr {min($lx2, $hx2)}]
      set y1 [expr {max($ly1, $hy1)}]
      set y2 [expr {min($ly2, $hy2)}]
      if {$x1 >= $x2 || $y1 >= $y2} continue
      set x [expr {($x1 + $x2) / 2}]
      if {$y_pitch > 0 && $y2 - $y1 > 2 * $y_pitch} {
        set ys {}
        for {set y [expr {$y1 + $y_pitch / 2}]} {$y < $y2 - $y_pitch / 4} {incr y $y_pitch} { lappend ys $y }
      } else {
        set ys [list [expr {($y1 + $y2) / 2}]]
      }
      foreach offset $x_offsets {
        foreach y $ys {
          set cut_x [expr {$x + $offset}]
          if {![fits $via $cut_x $y $low $high]} continue
          odb::dbSBox_create $swire $via $cut_x $y STRIPE
          incr added
        }
      }
    }
  }
  puts "grid: [$net getName] $added $via_name cuts"
}

# Lay one-track M6 and M7 straps over every macro.
# The macros draw most of the current, so each gets a strap of each rail every 16 tracks, on the middle track of a group
# of four, which keeps the reserved tracks and two of every four groups free for signals. The rails take the groups
# of the core straps (VSS on group 0, VDD on group 10, every 20 groups), which already lie there.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set half [expr {[$m6 getWidth] / 2}]

# Count M6 groups from the core straps, which a core raised off the south edge moves up by whole groups.
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set m6_group_shift [expr {$core_y == 0 ? 0 : int(ceil(($core_y - 0.144) / 0.256 - 1e-9))}]
set rows_y [[$block findTrackGrid $m6] getGridY]
set columns_x [[$block findTrackGrid $m7] getGridX]
set straps [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set ::macro_straps [dict values $straps]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {tracks layer low high} [list $rows_y $m6 [$box yMin] [$box yMax] $columns_x $m7 [$box xMin] [$box xMax]] {
    for {set index 2} {$index < [llength $tracks]} {incr index 4} {
      set position [lindex $tracks $index]
      if {$position - $half < $low || $position + $half > $high} continue
      set group [expr {$index / 4 - ($layer eq $m6 ? $m6_group_shift : 0)}]
      if {$group % 10 == 0} continue
      switch [expr {$group % 4}] {
        0 { set net_name VSS }
        2 { set net_name VDD }
        default { continue }
      }
      set swire [dict get $straps $net_name]
      if {$layer eq $m6} {
        odb::dbSBox_create $swire $layer [$box xMin] [expr {$position - $half}] [$box xMax] [expr {$position + $half}] STRIPE
      } else {
        odb::dbSBox_create $swire $layer [expr {$position - $half}] [$box yMin] [expr {$position + $half}] [$box yMax] STRIPE
      }
      incr count
    }
  }
}
puts "grid: $count one-track M6 and M7 straps over the macros"

# Join the layers where the macro straps cross the grid.
# The grid generator finds no via rule for a one-track M6 strap over a wider M5 strap, so every M5 to M6 crossing gets its cuts here.
set cut_pitch [expr {round(0.128 * $dbu)}]
set two_cuts [list [expr {round(-0.036 * $dbu)}] [expr {round(0.036 * $dbu)}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  add_crossing_vias $net M5 M6 VIA56 $two_cuts 0 0
  add_crossing_vias $net M6 M7 VIA67 {0} 0 1
  add_crossing_vias $net M7 M8 VIA78 {0} $cut_pitch 1
}

# Stop if a macro or a strap is left off its rail.
foreach net_name {VDD VSS} {
  if {![check_power_grid -net $net_name -floorplanning]} {
    error "grid: parts of $net_name are cut off"
  }
}

# reserve tracks for the routes over the slices
source $::env(RULES_TCL)
apply_track_rule

# Write the floorplan as DEF, since viewers and checks outside the flow read DEF.
write_def $::env(RESULTS_DIR)/2_floorplan.def
