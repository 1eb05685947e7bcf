# Utilization of the core

source [file join [file dirname [info script]] load_design.tcl]

set block [load_layout check-utilization [env_or UTILIZATION_LAYOUT ""]]
set limit [env_or UTILIZATION_LIMIT_PCT 52.0]
set dbu [$block getDefUnits]

# Leave out every cell that the tree builder and repair add, which the scan-inserted netlist does
# not hold: buffers, inverters, and the tie cells that repair gives each constant load. They are
# known by their source, or in a DEF without sources by their names.
set added_patterns {clkbuf_* clkload* rebuffer* split* hold* wire* max_cap* max_length* input[0-9]* output[0-9]*}

# Sum the areas by kind
set groups [dict create cells 0 spares 0 macros 0 taps 0 fill 0 added 0]
set areas [dict create cells 0.0 spares 0.0 macros 0.0 taps 0.0 fill 0.0 added 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    set group macros
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set group taps
  } elseif {$type eq "CORE_SPACER"} {
    set group fill
  } elseif {[string match spare_* [$inst getName]]} {
    set group spares
  } elseif {[$inst getSourceType] eq "TIMING"} {
    set group added
  } else {
    set group cells
    foreach pattern $added_patterns {
      if {[string match $pattern [$inst getName]]} {
        set group added
        break
      }
    }
  }
  dict incr groups $group
  dict set areas $group [expr {[dict get $areas $group] + $area}]
}
foreach group {cells spares macros taps fill added} {
  puts [format "check-utilization: %-6s %6d instances %10.1f um2" $group [dict get $groups $group] [dict get $areas $group]]
}

# Divide by the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  fail_check check-utilization "no core area in the layout"
}
if {[dict get $groups cells] == 0} {
  fail_check check-utilization "no standard cells counted"
}
# Count the spare cells in, and give the figure without them too.
set used [expr {[dict get $areas cells] + [dict get $areas spares] + [dict get $areas macros]}]
# Judge the figure as reported, to two decimals (about 8 um2 of this core).
set percent [expr {round(10000.0 * $used / $core_area) / 100.0}]
set without_spares [expr {round(10000.0 * ($used - [dict get $areas spares]) / $core_area) / 100.0}]
puts [format "check-utilization: core %.3f x %.3f um, %.1f um2" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "utilization_pct %.2f" $percent]
puts [format "utilization_without_spares_pct %.2f" $without_spares]
if {$percent > $limit} {
  puts [format "FAIL check-utilization: %.2f%% over the %.1f%% the outline is sized for" $percent $limit]
  exit 1
}
puts [format "PASS check-utilization: %.2f%% within %.1f%%" $percent $limit]
