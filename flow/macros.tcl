# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# find the macros by master and path
set record {}
set state {}
set wheel {}
set export {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {u_bank_([0-9]+).u_record} $name -> bank]} {
    dict set record $bank $inst
  } elseif {[regexp {u_bank_([0-9]+).u_state} $name -> bank]} {
    dict set state $bank $inst
  } elseif {[regexp {u_wheel.u_wheel_([ab])} $name -> side]} {
    dict set wheel $side $inst
  } elseif {[regexp {u_export_queue.u_beat([01])} $name -> beat]} {
    dict set export $beat $inst
  } else {
    error "macros: no place planned for $name"
  }
}
if {[dict size $record] != 8 || [dict size $state] != 8 || [dict size $wheel] != 2 || [dict size $export] != 2} {
  error "macros: expected 8 record, 8 state, 2 wheel and 2 export macros"
}

# Place a macro by its lower left corner in um, fixed.
proc place {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-32s %-5s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# sizes
set record_master [[dict get $record 0] getMaster]
set record_width [expr {double([$record_master getWidth]) / $dbu}]
set record_height [expr {double([$record_master getHeight]) / $dbu}]
set state_master [[dict get $state 0] getMaster]
set state_width [expr {double([$state_master getWidth]) / $dbu}]
set state_height [expr {double([$state_master getHeight]) / $dbu}]
set export_master [[dict get $export 0] getMaster]
set export_width [expr {double([$export_master getWidth]) / $dbu}]
set export_height [expr {double([$export_master getHeight]) / $dbu}]

# rows and channels
# Macro pins sit on M4 tracks (pitch 0.048) when a row's lower edge is on that pitch in N and a quarter track above it in MX.
set track 0.048
set band_height 38.0
if {[info exists ::env(FEX_BAND_HEIGHT)]} {
  set band_height $::env(FEX_BAND_HEIGHT)
}
set channel_width [expr {($die_width - 4 * $record_width) / 2}]
set south_y 0.024
set north_y [expr {floor(($die_height - $band_height - $record_height) / $track) * $track}]
set spine_bottom [expr {$south_y + $record_height}]
set spine_top $north_y
puts [format "macros: channels %.3f um wide, spine %.3f to %.3f um" $channel_width $spine_bottom $spine_top]

# record macros, west to east
# Banks 0 and 4 face channel A from the west, 1 and 5 from the east; banks 2, 6 and 3, 7 do the same on channel B.
set column_x [list 0.0 \
  [expr {$record_width + $channel_width}] \
  [expr {2 * $record_width + $channel_width}] \
  [expr {$die_width - $record_width}]]
set faces_east {1 0 1 0}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  if {[lindex $faces_east $column]} {
    place [dict get $record $column] $x $south_y R180
    place [dict get $record [expr {$column + 4}]] $x $north_y MY
  } else {
    place [dict get $record $column] $x $south_y MX
    place [dict get $record [expr {$column + 4}]] $x $north_y R0
  }
}

# state macros, one column on each channel's centre line
# The engine of the lower-numbered bank of a pair gets the state macro next to the spine.
# Stacked macros stand four M4 tracks apart, because a pin that ends at the seam cannot be reached without coming too close to the other macro.
# A derivative may instead set the pair of each channel side by side at the channel's outer end, pins facing out, which
# leaves the whole channel width open at the mouth.
set seam_gap [expr {4 * $track}]
set state_arrangement column
if {[info exists ::env(FEX_STATE_ARRANGEMENT)]} {
  set state_arrangement $::env(FEX_STATE_ARRANGEMENT)
}
foreach {west east channel_x} [list 0 1 $record_width 2 3 [expr {3 * $record_width + $channel_width}]] {
  switch $state_arrangement {
    column {
      set x [expr {round(($channel_x + ($channel_width - $state_width) / 2) / $track) * $track}]
      place [dict get $state $west] $x [expr {$south_y + $state_height + $seam_gap}] MX
      place [dict get $state $east] $x $south_y R180
      place [dict get $state [expr {$west + 4}]] $x $north_y R0
      place [dict get $state [expr {$east + 4}]] $x [expr {$north_y + $state_height + $seam_gap}] MY
    }
    outer {
      set west_x [expr {round(($channel_x + $channel_width / 2 - $seam_gap / 2 - $state_width) / $track) * $track}]
      set east_x [expr {$west_x + $state_width + $seam_gap}]
      set top_y [expr {$north_y + $record_height - $state_height}]
      place [dict get $state $west] $west_x $south_y MX
      place [dict get $state $east] $east_x $south_y R180
      place [dict get $state [expr {$west + 4}]] $west_x $top_y R0
      place [dict get $state [expr {$east + 4}]] $east_x $top_y MY
    }
    default {
      error "macros: unknown state arrangement $state_arrangement"
    }
  }
}

# wheel macros facing the sweeper at the spine centre
set sweeper_gap 24.0
set wheel_y [expr {round((($spine_bottom + $spine_top) / 2 - $state_height / 2) / $track) * $track}]
place [dict get $wheel a] [expr {$die_width / 2 - $sweeper_gap / 2 - $state_width}] $wheel_y MY
place [dict get $wheel b] [expr {$die_width / 2 + $sweeper_gap / 2}] $wheel_y R0

# export macros at the east end of the spine, pins facing west
# A strip is left along the east edge for the stream pin registers.
set east_strip 10.0
set export_x [expr {$die_width - $east_strip - $export_width}]
set export_y [expr {round((($spine_bottom + $spine_top - $seam_gap) / 2 - $export_height) / $track) * $track}]
place [dict get $export 0] $export_x $export_y R0
place [dict get $export 1] $export_x [expr {$export_y + $export_height + $seam_gap}] R0

# export macro pin face
# A grade may keep global placement off a strip along the west face of the export macros, where their write data
# and the stream's data registers meet. The blockage is soft, as at the channel mouths.
if {[info exists ::env(FEX_EXPORT_FACE_STRIP)] && $::env(FEX_EXPORT_FACE_STRIP) > 0} {
  set strip [um $::env(FEX_EXPORT_FACE_STRIP)]
  set lower [[dict get $export 0] getBBox]
  set upper [[dict get $export 1] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$lower xMin] - $strip}] [$lower yMin] [$lower xMin] [$upper yMax]]
  $blockage setSoft
  puts [format "macros: soft blockage %.3f um wide on the export macros' pin face" $::env(FEX_EXPORT_FACE_STRIP)]
}

# wheel macro pin faces
# A derivative may keep global placement off a strip along the pin faces of the wheel macros, which face the
# sweeper gap. The first routing of the compact derivative overflowed the last gcell column over the west wheel's
# pin edge, where the wires over the macro drop to the sweeper cells packed against it. The blockages are soft.
if {[info exists ::env(FEX_WHEEL_FACE_STRIP)] && $::env(FEX_WHEEL_FACE_STRIP) > 0} {
  set strip [um $::env(FEX_WHEEL_FACE_STRIP)]
  set west_box [[dict get $wheel a] getBBox]
  set east_box [[dict get $wheel b] getBBox]
  [odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [expr {[$west_box xMax] + $strip}] [$west_box yMax]] setSoft
  [odb::dbBlockage_create $block [expr {[$east_box xMin] - $strip}] [$east_box yMin] [$east_box xMin] [$east_box yMax]] setSoft
  puts [format "macros: soft blockages %.3f um wide on the wheel macros' pin faces" $::env(FEX_WHEEL_FACE_STRIP)]
}

# channel mouths
# Keep global placement out of the mouths beside each record macro's read-data end, where the spine buses meet the read-to-write loops. The blockages are soft, so detailed placement may still use them.
set mouth_width 8.0
set mouth_depth 24.0
foreach bank [dict keys $record] {
  set box [[dict get $record $bank] getBBox]
  set pins_east [expr {[[dict get $record $bank] getOrient] in {R180 MY}}]
  set x1 [expr {$pins_east ? [$box xMax] : [$box xMin] - [um $mouth_width]}]
  set x2 [expr {$x1 + [um $mouth_width]}]
  if {$bank < 4} {
    set y1 [expr {[$box yMax] - [um $mouth_depth]}]
    set y2 [expr {[$box yMax] + [um $mouth_width]}]
  } else {
    set y1 [expr {[$box yMin] - [um $mouth_width]}]
    set y2 [expr {[$box yMin] + [um $mouth_depth]}]
  }
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
}
