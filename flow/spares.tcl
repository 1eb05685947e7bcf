# Spare cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Settings, in um:
#   FEX_SPARE_PITCH   lattice pitch; lattice lines are half a pitch apart and every other one is shifted by
#                     half a pitch, so no point lies farther than half a pitch from a lattice point
#   FEX_SPARE_REACH   farthest Manhattan distance from a placement site to a spare of each kind (35)
#   FEX_SPARE_MARGIN  part of the reach kept for the spread of a module's cells and for legalisation (4)
#   FEX_SPARE_SAMPLE  step of the site sample that the coverage is computed on (1.08)
proc spare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set pitch [expr {round([spare_setting FEX_SPARE_PITCH 62.0] * $dbu)}]
set reach [expr {round([spare_setting FEX_SPARE_REACH 35.0] * $dbu)}]
set margin [expr {round([spare_setting FEX_SPARE_MARGIN 4.0] * $dbu)}]
set sample_step [expr {round([spare_setting FEX_SPARE_SAMPLE 1.08] * $dbu)}]
set radius [expr {$reach - $margin}]
puts [format "spares: lattice pitch %.2f um, reach %.2f um, %.2f um of it for spread and legalisation" \
  [expr {double($pitch) / $dbu}] [expr {double($reach) / $dbu}] [expr {double($margin) / $dbu}]]

# module mix
# The kit has no two-input multiplexer, so AO22x1 is the multiplexer spare.
# Spare flops are plain DFFHQNx1 and the reset synchronizer's DFFASRHQNx1, never scan flops, so that no chain
# has to take them.
set mix {
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  oai22 OAI22x1_ASAP7_75t_L
  mux   AO22x1_ASAP7_75t_L
  icg   ICGx1_ASAP7_75t_L
  dff   DFFHQNx1_ASAP7_75t_L
  dffrs DFFASRHQNx1_ASAP7_75t_L
}
set flop_kinds {dff dffrs}
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L

# Tie active-low set and reset pins high, every other input low.
set high_pins {SETN RESETN}

# list the cells of one module
set cells {}
foreach {kind master_name} $mix {
  lappend cells [list $kind $master_name $kind]
}
set needs_high 0
foreach cell $cells {
  set master [[ord::get_db] findMaster [lindex $cell 1]]
  if {$master eq "NULL"} {
    error "spares: master [lindex $cell 1] not in the libraries"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in $high_pins} {
      set needs_high 1
    }
  }
}
lappend cells [list tielo $tie_low_master tie]
if {$needs_high} {
  lappend cells [list tiehi $tie_high_master tie]
}

# Pack the module into four rows, widest cell first.
# A cell with five or more signal pins, or a clock gate, gets a free site on each side as the padding rule
# will ask, so that legalisation has little to move.
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set module_rows 4
set widths {}
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  set pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr pins
    }
  }
  set padding [expr {($pins >= 5 || [string match ICG* $master_name]) ? 1 : 0}]
  set sites [expr {[$master getWidth] / $site_width}]
  lappend widths [list $name $sites $padding]
}
set row_used [lrepeat $module_rows 0]
set slots {}
foreach entry [lsort -integer -decreasing -index 1 $widths] {
  lassign $entry name sites padding
  set row [lsearch -exact $row_used [tcl::mathfunc::min {*}$row_used]]
  set offset [expr {[lindex $row_used $row] + $padding}]
  dict set slots $name [list $row $offset]
  lset row_used $row [expr {$offset + $sites + $padding}]
}
set module_width [expr {[tcl::mathfunc::max {*}$row_used] * $site_width}]
set module_height [expr {$module_rows * $row_height}]
puts [format "spares: module of %d cells on %d rows, %.2f by %.2f um" [llength $cells] $module_rows \
  [expr {double($module_width) / $dbu}] [expr {double($module_height) / $dbu}]]

# rows by their lower edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_bottom [lindex $row_ys 0]
set site_origin [$core xMin]

# Keep every module 1.08 um clear of each placement blockage, soft ones included.
set clearance [expr {round(1.08 * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}
puts "spares: [llength $keepouts] placement blockages kept clear"

# Keep every module as clear of the channel mouths, the 20 um of each channel next to the spine, between the
# record macros of banks 0 and 1 and of banks 2 and 3 in each row. The soft blockages cover only 8 um of a mouth.
set mouth_depth [expr {round(20.0 * $dbu)}]
set records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank_([0-9]+)\.u_record} [$inst getName] -> bank]} {
    dict set records $bank [$inst getBBox]
  }
}
if {[dict size $records] != 8} {
  error "spares: [dict size $records] record macros found, 8 expected"
}
set mouths 0
foreach row {0 1} {
  foreach {west east} {0 1 2 3} {
    set west_box [dict get $records [expr {4 * $row + $west}]]
    set east_box [dict get $records [expr {4 * $row + $east}]]
    if {$row == 0} {
      set y2 [$west_box yMax]
      set y1 [expr {$y2 - $mouth_depth}]
    } else {
      set y1 [$west_box yMin]
      set y2 [expr {$y1 + $mouth_depth}]
    }
    lappend keepouts [list [expr {[$west_box xMax] - $clearance}] [expr {$y1 - $clearance}] \
      [expr {[$east_box xMin] + $clearance}] [expr {$y2 + $clearance}]]
    incr mouths
  }
}
puts "spares: $mouths channel mouths kept clear"

# Snap a module centre to rows and sites, giving the lower left corner.
proc module_corner {x y} {
  global row_bottom row_height module_rows site_origin site_width module_width
  set row [expr {round(double($y - $row_bottom) / $row_height - $module_rows / 2.0)}]
  set column [expr {round(double($x - $module_width / 2 - $site_origin) / $site_width)}]
  return [list [expr {$site_origin + $column * $site_width}] [expr {$row_bottom + $row * $row_height}]]
}

# Tell whether a module fits at a corner: on rows, off keep-outs and apart from the other modules.
proc module_fits {x1 y1} {
  global rows row_height module_width module_height keepouts modules
  set x2 [expr {$x1 + $module_width}]
  set y2 [expr {$y1 + $module_height}]
  foreach box $keepouts {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 0
    }
  }
  foreach module $modules {
    lassign $module mx1 my1
    if {$x1 < $mx1 + $module_width + $row_height && $x2 + $row_height > $mx1 && $y1 < $my1 + $module_height \
          && $y2 > $my1} {
      return 0
    }
  }
  for {set y $y1} {$y < $y2} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $rows $y] {
      lassign $segment sx1 sx2
      if {$x1 >= $sx1 && $x2 <= $sx2} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# List offsets within a Manhattan distance on a square step, nearest first.
proc offsets_within {limit step} {
  set offsets {}
  set count [expr {$limit / $step}]
  for {set i -$count} {$i <= $count} {incr i} {
    for {set j -$count} {$j <= $count} {incr j} {
      set distance [expr {(abs($i) + abs($j)) * $step}]
      if {$distance <= $limit} {
        lappend offsets [list [expr {$i * $step}] [expr {$j * $step}] $distance]
      }
    }
  }
  return [lsort -integer -index 2 $offsets]
}

# Find the fitting module corner nearest a point, within a distance.
proc nearest_fit {x y offsets} {
  foreach offset $offsets {
    lassign $offset dx dy
    set corner [module_corner [expr {$x + $dx}] [expr {$y + $dy}]]
    if {[module_fits {*}$corner]} {
      return $corner
    }
  }
  return {}
}

# sample the placement sites
set sample_rows [expr {max(1, round(double($sample_step) / $row_height))}]
set sample_x {}
set sample_y {}
foreach y $row_ys {
  if {(($y - $row_bottom) / $row_height) % $sample_rows != 0} {
    continue
  }
  foreach segment [dict get $rows $y] {
    lassign $segment sx1 sx2
    for {set x [expr {$sx1 + $sample_step / 2}]} {$x < $sx2} {incr x $sample_step} {
      lappend sample_x $x
      lappend sample_y [expr {$y + $row_height / 2}]
    }
  }
}
puts "spares: [llength $sample_x] sampled sites"

# Lay the lattice over the core, shifted from the core centre.
# A lattice point on a macro or a keep-out moves to the nearest spot within a quarter pitch, or is dropped.
proc lay_lattice {shift_x shift_y} {
  global core pitch modules site_width
  set modules {}
  set half [expr {$pitch / 2}]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2 + $shift_x}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2 + $shift_y}]
  set lines [expr {[$core dy] / $half + 2}]
  set columns [expr {[$core dx] / $pitch + 2}]
  set move_offsets [offsets_within [expr {$pitch / 4}] [expr {10 * $site_width}]]
  for {set line -$lines} {$line <= $lines} {incr line} {
    set y [expr {$centre_y + $line * $half}]
    if {$y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set shift [expr {($line % 2) * $half}]
    for {set column -$columns} {$column <= $columns} {incr column} {
      set x [expr {$centre_x + $shift + $column * $pitch}]
      if {$x < [$core xMin] || $x > [$core xMax]} {
        continue
      }
      set corner [nearest_fit $x $y $move_offsets]
      if {$corner ne ""} {
        lappend modules $corner
      }
    }
  }
}

# List the module centres.
proc module_centres {} {
  global modules module_width module_height
  set centres {}
  foreach module $modules {
    lassign $module x1 y1
    lappend centres [expr {$x1 + $module_width / 2}] [expr {$y1 + $module_height / 2}]
  }
  return $centres
}

# Return the distance of each sample to its nearest module centre.
proc sample_distances {} {
  global sample_x sample_y
  set centres [module_centres]
  set distances {}
  foreach x $sample_x y $sample_y {
    set best 1e12
    foreach {cx cy} $centres {
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    lappend distances $best
  }
  return $distances
}

# Add a module for the farthest sample until every sample is within reach.
# The module goes to the fitting spot within reach of that sample that covers the most samples still out of
# reach, so the gaps beside macros close with few modules.
proc cover_gaps {} {
  global sample_x sample_y modules module_width module_height radius site_width dbu
  set distances [sample_distances]
  set candidate_offsets [offsets_within $radius [expr {40 * $site_width}]]
  while {1} {
    set farthest [tcl::mathfunc::max {*}$distances]
    if {$farthest <= $radius} {
      return 1
    }
    set target [lsearch -exact $distances $farthest]
    set tx [lindex $sample_x $target]
    set ty [lindex $sample_y $target]
    set open_x {}
    set open_y {}
    foreach x $sample_x y $sample_y distance $distances {
      if {$distance > $radius && abs($x - $tx) + abs($y - $ty) <= 2 * $radius} {
        lappend open_x $x
        lappend open_y $y
      }
    }
    set best {}
    set best_count 0
    foreach offset $candidate_offsets {
      lassign $offset dx dy
      set corner [module_corner [expr {$tx + $dx}] [expr {$ty + $dy}]]
      lassign $corner x1 y1
      set cx [expr {$x1 + $module_width / 2}]
      set cy [expr {$y1 + $module_height / 2}]
      if {abs($cx - $tx) + abs($cy - $ty) > $radius || ![module_fits $x1 $y1]} {
        continue
      }
      set count 0
      foreach x $open_x y $open_y {
        if {abs($x - $cx) + abs($y - $cy) <= $radius} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $corner
        set best_count $count
      }
    }
    if {$best eq ""} {
      puts [format "spares: no room for a module within %.1f um of the site at %.2f %.2f" \
        [expr {double($radius) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
      return 0
    }
    lappend modules $best
    lassign $best x1 y1
    set cx [expr {$x1 + $module_width / 2}]
    set cy [expr {$y1 + $module_height / 2}]
    set updated {}
    foreach x $sample_x y $sample_y distance $distances {
      set new [expr {abs($x - $cx) + abs($y - $cy)}]
      lappend updated [expr {$new < $distance ? $new : $distance}]
    }
    set distances $updated
  }
}

# Drop the modules whose every sample is also within reach of another module, those that serve the fewest
# samples first.
proc drop_redundant {} {
  global sample_x sample_y modules radius
  set centres [module_centres]
  set covered [lrepeat [llength $sample_x] 0]
  set served {}
  set index 0
  foreach {cx cy} $centres {
    set members {}
    set sample 0
    foreach x $sample_x y $sample_y {
      if {abs($x - $cx) + abs($y - $cy) <= $radius} {
        lappend members $sample
        lset covered $sample [expr {[lindex $covered $sample] + 1}]
      }
      incr sample
    }
    lappend served [list $index [llength $members] $members]
    incr index
  }
  set keep [lrepeat [llength $modules] 1]
  foreach entry [lsort -integer -index 1 $served] {
    lassign $entry index count members
    set needed 0
    foreach sample $members {
      if {[lindex $covered $sample] < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      lset keep $index 0
      foreach sample $members {
        lset covered $sample [expr {[lindex $covered $sample] - 1}]
      }
    }
  }
  set kept {}
  foreach module $modules flag $keep {
    if {$flag} {
      lappend kept $module
    }
  }
  set dropped [expr {[llength $modules] - [llength $kept]}]
  set modules $kept
  return $dropped
}

# Try the lattice at shifts of an eighth of a pitch and keep the one that needs the fewest modules.
set best_modules {}
set step [expr {$pitch / 8}]
for {set i 0} {$i < 8} {incr i} {
  for {set j 0} {$j < 4} {incr j} {
    lay_lattice [expr {$i * $step}] [expr {$j * $step}]
    set lattice [llength $modules]
    if {![cover_gaps]} {
      continue
    }
    set added [expr {[llength $modules] - $lattice}]
    set dropped [drop_redundant]
    if {$best_modules eq "" || [llength $modules] < [llength $best_modules]} {
      set best_modules $modules
      set best_shift [list [expr {double($i * $step) / $dbu}] [expr {double($j * $step) / $dbu}]]
      puts [format "spares: lattice shifted %.2f %.2f um: %d on the lattice, %d added for gaps, %d dropped,\
        %d modules" {*}$best_shift $lattice $added $dropped [llength $modules]]
    }
  }
}
if {$best_modules eq ""} {
  error "spares: no lattice shift gives every site a module within reach"
}
set modules $best_modules
set farthest [tcl::mathfunc::max {*}[sample_distances]]
puts [format "spares: lattice shifted %.2f %.2f um, %d modules, farthest sampled site %.2f um from a module centre" \
  {*}$best_shift [llength $modules] [expr {double($farthest) / $dbu}]]

# create the modules, numbered from south to north and west to east
set modules [lsort -integer -index 0 $modules]
set modules [lsort -integer -index 1 $modules]
set counts {}
set area 0
set index 0
foreach module $modules {
  lassign $module x1 y1
  set prefix [format "spare_m%03d" $index]
  incr index

  # tie nets
  set nets {}
  foreach level {low high} {
    if {$level eq "high" && !$needs_high} {
      continue
    }
    set net [odb::dbNet_create $block ${prefix}_tie_$level]
    $net setSigType SIGNAL
    dict set nets $level $net
  }

  # cells, placed on their slots
  foreach cell $cells {
    lassign $cell name master_name kind
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    lassign [dict get $slots $name] row offset
    set y [expr {$y1 + $row * $row_height}]
    set orient [lindex [lindex [dict get $rows $y] 0] 2]
    $inst setOrient $orient
    $inst setLocation [expr {$x1 + $offset * $site_width}] $y
    $inst setPlacementStatus PLACED
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {$kind eq "tie"} {
        $iterm connect [dict get $nets [expr {$name eq "tiehi" ? "high" : "low"}]]
      } elseif {[$mterm getIoType] eq "INPUT"} {
        set level [expr {[$mterm getName] in $high_pins ? "high" : "low"}]
        $iterm connect [dict get $nets $level]
      }
    }

    # Leave the flops free, because the clock tree builder stops on a dont_touch flop.
    if {$kind ni $flop_kinds} {
      $inst setDoNotTouch 1
    }
    dict incr counts $kind
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  dict for {level net} $nets {
    $net setDoNotTouch 1
  }
}

# connect supplies
global_connect

# sum up
set total 0
set summary {}
dict for {kind count} $counts {
  lappend summary "$kind $count"
  incr total $count
}
puts "spares: [llength $modules] modules, $total cells: [join $summary {, }]"
puts [format "spares: %.1f um2 of spare cells, %.2f%% of %d instances" \
  [expr {double($area) / $dbu / $dbu}] [expr {100.0 * $total / [llength [$block getInsts]]}] \
  [llength [$block getInsts]]]
