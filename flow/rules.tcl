#!/usr/bin/env tclsh
# Manufacturability rules on the kit's flow settings

# Usage: tclsh flow/rules.tcl KIT_PLATFORM_DIR RUN_PLATFORM_DIR
lassign $argv kit copy
puts "rules: copying $kit to $copy"
file delete -force $copy
file mkdir $copy

# link the kit's data, copy its settings
foreach entry [glob -directory $kit *] {
  set name [file tail $entry]
  if {[file isdirectory $entry] && $name ne "openRoad"} {
    file link -symbolic [file join $copy $name] $entry
  } else {
    file copy $entry [file join $copy $name]
  }
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# clock trunks on M6 and M7
# The router reads the clock layer range as the range of clock nets that reach no register or macro clock pin, which is the trunk. A router that applies it to every clock net still meets the rule.
set config [read_file $copy/config.mk]
set count [regsub -line {^export MIN_CLK_ROUTING_LAYER\s*\?=.*$} $config {export MIN_CLK_ROUTING_LAYER   = M6} config]
if {$count != 1} { error "rules: MIN_CLK_ROUTING_LAYER not found in the kit's config.mk" }
append config "\n# manufacturability rules\nexport MAX_CLK_ROUTING_LAYER = M7\nexport RULES_TCL = $copy/rules.tcl\n"
write_file $copy/config.mk $config
set fastroute [read_file $copy/fastroute.tcl]
regsub {set_routing_layers -clock [^\n]*} $fastroute {set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER)} fastroute
write_file $copy/fastroute.tcl $fastroute
puts "rules: clock trunks on M6-M7"

# masters with five or more signal pins
set padded {}
foreach lef [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  set macro ""
  foreach line [split [read_file $lef] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
      set pins 0
      set use_signal 1
    } elseif {[regexp {^\s+PIN\s+(\S+)} $line]} {
      set use_signal 1
      incr pins
    } elseif {[regexp {^\s+USE\s+(POWER|GROUND)} $line]} {
      if {$use_signal} { incr pins -1 }
      set use_signal 0
    } elseif {$macro ne "" && [regexp "^END\\s+$macro" $line]} {
      if {$pins >= 5 || [string match SDF* $macro] || [string match ICG* $macro]} {
        lappend padded $macro
      }
      set macro ""
    }
  }
}
set padded [lsort -unique $padded]
puts "rules: [llength $padded] masters get one site of padding on each side"

# run-time rules for the hooks
set text "# Manufacturability rules for the placement and routing hooks\n\n"
append text "# padded masters\n"
append text "set ::rule_padded_masters {$padded}\n\n"
append text {# Pad every cell with five or more signal pins, scan flops and clock gates by one site on each side.
proc apply_padding_rule {} {
  set_placement_padding -masters $::rule_padded_masters -left 1 -right 1
}

# Reserve every fourth M6 and M7 track from the die origin for the routes that cross the slices.
proc apply_track_rule {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$tech getDbUnitsPerMicron]
  set count 0
  foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
      set position [lindex $tracks $index]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$position - $half}] [$die xMax] [expr {$position + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$position - $half}] [$die yMin] [expr {$position + $half}] [$die yMax]
      }
      incr count
    }
  }
  puts "rules: $count reserved M6 and M7 tracks obstructed"
}
}
write_file $copy/rules.tcl $text
puts "rules: written $copy/rules.tcl"
