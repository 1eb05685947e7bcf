# SLVT share and leakage

source [file join [file dirname [info script]] load_design.tcl]

set report report-slvt-leakage
set corner [string toupper [env_or LEAKAGE_CORNER TT]]
if {$corner ni {TT SS}} {
  fail_check $report "corner '$corner' is neither TT nor SS"
}
set output [env_or LEAKAGE_OUTPUT ""]
if {$output eq ""} {
  fail_check $report "no output file given in LEAKAGE_OUTPUT"
}
set platform [env_or PLATFORM_DIR [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set lib_dir $platform/lib/NLDM
puts "$report: $corner corner, Liberty from $lib_dir"

# Find the corner's Liberty
set cell_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] == 0} {
      fail_check $report "no $group $flavor Liberty for $corner in $lib_dir"
    }
    lappend cell_libs [lindex [lsort $found] 0]
  }
}

# The kit has one model of each macro, which serves every corner.
set macro_libs {}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  if {![file exists $lib_dir/$macro.lib]} {
    fail_check $report "macro Liberty not found: $lib_dir/$macro.lib"
  }
  lappend macro_libs $lib_dir/$macro.lib
}

# Load the Liberty into the timer
foreach lib [concat $cell_libs $macro_libs] {
  puts "$report: reading $lib"
  if {[catch {read_liberty $lib} message]} {
    fail_check $report "cannot read $lib: $message"
  }
}

# Take each cell's leakage from a Liberty file, in uW. A cell_leakage_power attribute is used where the
# cell has one. Otherwise the leakage_power groups of each supply pin are averaged, over the groups
# with a when condition if there are any and over the unconditioned ones if not, and the pins are
# added. The kit's cells give no cell_leakage_power, and their VSS groups are all zero.
proc read_leakage {path leakage_var sources_var} {
  upvar $leakage_var leakage $sources_var sources
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel

  if {![regexp {\mleakage_power_unit\s*:\s*"?\s*([0-9.]+)\s*([munpf]?)W} $text -> scale prefix]} {
    fail_check report-slvt-leakage "no leakage_power_unit in $path"
  }
  set to_uw [expr {$scale * [dict get {m 1e3 u 1.0 n 1e-3 p 1e-6 f 1e-9 {} 1e6} $prefix]}]

  # Gather the attribute and the groups of every cell
  set pattern {\mcell\s*\(\s*"?([^\s")]+)"?\s*\)|\mcell_leakage_power\s*:\s*([^;\s]+)\s*;|\mleakage_power\s*\(\s*\)\s*\{([^\}]*)\}}
  set names {}
  set attributes [dict create]
  set groups [dict create]
  set cell ""
  foreach {match name attribute group} [regexp -all -inline $pattern $text] {
    if {$name ne ""} {
      set cell $name
      lappend names $cell
    } elseif {$cell eq ""} {
      continue
    } elseif {$attribute ne ""} {
      dict set attributes $cell $attribute
    } else {
      if {![regexp {\mvalue\s*:\s*"?([^;\s"]+)} $group -> value]} {
        fail_check report-slvt-leakage "$cell in $path has a leakage_power group without a value"
      }
      set pin ""
      regexp {\mrelated_pg_pin\s*:\s*"?([^;\s"]+)} $group -> pin
      dict lappend groups $cell [list $pin [regexp {\mwhen\s*:} $group] $value]
    }
  }
  if {[llength $names] == 0} {
    fail_check report-slvt-leakage "no cells in $path"
  }

  # Reduce each cell to one figure
  foreach cell $names {
    if {[dict exists $attributes $cell]} {
      set attribute [dict get $attributes $cell]
      if {![string is double -strict $attribute]} {
        fail_check report-slvt-leakage "$cell in $path has cell_leakage_power '$attribute'"
      }
      dict set leakage $cell [expr {$attribute * $to_uw}]
      dict incr sources cell_leakage_power
      continue
    }
    if {![dict exists $groups $cell]} {
      fail_check report-slvt-leakage "$cell in $path has no cell_leakage_power and no leakage_power groups"
    }
    set by_pin [dict create]
    foreach group [dict get $groups $cell] {
      lassign $group pin conditioned value
      if {![string is double -strict $value]} {
        fail_check report-slvt-leakage "$cell in $path has leakage_power value '$value'"
      }
      dict lappend by_pin $pin [list $conditioned $value]
    }
    set total 0.0
    dict for {pin pin_groups} $by_pin {
      set kind [expr {[lsearch -exact -index 0 $pin_groups 1] >= 0}]
      set sum 0.0
      set count 0
      foreach group $pin_groups {
        if {[lindex $group 0] == $kind} {
          set sum [expr {$sum + [lindex $group 1]}]
          incr count
        }
      }
      set total [expr {$total + $sum / $count}]
    }
    dict set leakage $cell [expr {$total * $to_uw}]
    dict incr sources leakage_power
  }
}

# Read the leakage of every standard cell
set leakage [dict create]
set sources [dict create cell_leakage_power 0 leakage_power 0]
foreach lib $cell_libs {
  read_leakage $lib leakage sources
}
puts "$report: leakage of [dict size $leakage] cells, [dict get $sources cell_leakage_power] from\
  cell_leakage_power and [dict get $sources leakage_power] from the average of leakage_power groups"

# Load the layout
set layout [env_or LEAKAGE_LAYOUT ""]
if {[catch {load_layout $report $layout} block]} {
  fail_check $report "cannot read $layout: $block, the reader's messages above give the cause"
}
set dbu [$block getDefUnits]

# Count the masters
set master_counts [dict create]
set master_objects [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $master_objects $name]} {
    dict set master_objects $name $master
  }
  dict incr master_counts $name
}

# Sort them as check-slvt does, so that tap, fill and decap cells and the macros are left out. Any
# other master stops the report, where check-slvt would only count it.
set counts [dict create L 0 R 0 SL 0]
set areas [dict create L 0.0 R 0.0 SL 0.0]
set leaks [dict create L 0.0 R 0.0 SL 0.0]
set physical 0
set macros 0
set twin_leakage 0.0
set costs {}
foreach name [lsort [dict keys $master_counts]] {
  set count [dict get $master_counts $name]
  set master [dict get $master_objects $name]
  if {![regexp {^\w+_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    if {[$master getType] ne "BLOCK"} {
      fail_check $report "unknown master $name ($count instances), neither a kit cell nor a macro"
    }
    if {[llength [get_lib_cells -quiet $name]] == 0} {
      fail_check $report "macro $name has no Liberty cell"
    }
    incr macros $count
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical $count
    continue
  }
  if {[llength [get_lib_cells -quiet $name]] == 0 || ![dict exists $leakage $name]} {
    fail_check $report "master $name ($count instances) is not in the $corner Liberty"
  }
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set leak [expr {$count * [dict get $leakage $name]}]
  dict incr counts $flavor $count
  dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
  dict set leaks $flavor [expr {[dict get $leaks $flavor] + $leak}]

  # Price each SLVT master as its LVT twin
  if {$flavor eq "SL"} {
    set twin [regsub {_SL$} $name _L]
    if {![dict exists $leakage $twin]} {
      fail_check $report "SLVT master $name has no LVT twin $twin in the $corner Liberty"
    }
    set twin_leak [expr {$count * [dict get $leakage $twin]}]
    set twin_leakage [expr {$twin_leakage + $twin_leak}]
    lappend costs [list $name $count [expr {$leak - $twin_leak}]]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts "$report: $cells standard cells, $physical tap, fill and decap cells and $macros macros left out"
if {$cells == 0} {
  fail_check $report "no standard cells in $layout"
}

# Work out the shares
set area [tcl::mathop::+ {*}[dict values $areas]]
set total [tcl::mathop::+ {*}[dict values $leaks]]
set slvt_leakage [dict get $leaks SL]
set cost [expr {$slvt_leakage - $twin_leakage}]
proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# List the costliest SLVT masters
if {[llength $costs] > 0} {
  puts "$report: SLVT masters with the largest leakage cost"
  foreach entry [lrange [lsort -real -decreasing -index 2 $costs] 0 7] {
    lassign $entry name count extra
    puts [format "  %-26s %6d cells %10.3f uW" $name $count $extra]
  }
}

# Print the summary
puts [format "%s: summary at %s, %s" $report $corner $layout]
set line [string repeat - 84]
puts $line
puts [format "%-20s %8s %8s %12s %8s %12s %8s" "" cells share "area um2" share "leakage uW" share]
puts $line
puts [format "%-20s %8d %7.2f%% %12.2f %7.2f%% %12.3f %7.2f%%" "standard cells" $cells 100.0 $area 100.0 $total 100.0]
foreach {flavor label} {L LVT R RVT SL SLVT} {
  puts [format "%-20s %8d %7.2f%% %12.2f %7.2f%% %12.3f %7.2f%%" $label [dict get $counts $flavor] \
    [percent [dict get $counts $flavor] $cells] [dict get $areas $flavor] [percent [dict get $areas $flavor] $area] \
    [dict get $leaks $flavor] [percent [dict get $leaks $flavor] $total]]
}
puts [format "%-20s %8d %8s %12s %8s %12.3f %7.2f%%" "SLVT as LVT twins" [dict get $counts SL] "" "" "" \
  $twin_leakage [percent $twin_leakage $total]]
puts [format "%-20s %8s %8s %12s %8s %12.3f %7.2f%%" "SLVT leakage cost" "" "" "" "" $cost [percent $cost $total]]
puts $line
puts [format "slvt_pct %.2f" [percent [dict get $counts SL] $cells]]
puts [format "slvt_area_pct %.2f" [percent [dict get $areas SL] $area]]
puts [format "slvt_leakage_cost_uw %.3f" $cost]

# Write the figures
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "figure\tvalue\tunit"
foreach {figure value unit} [list \
    layout $layout "" \
    corner $corner "" \
    standard_cells $cells cells \
    slvt_cells [dict get $counts SL] cells \
    slvt_pct [format %.2f [percent [dict get $counts SL] $cells]] % \
    standard_area [format %.2f $area] um2 \
    slvt_area [format %.2f [dict get $areas SL]] um2 \
    slvt_area_pct [format %.2f [percent [dict get $areas SL] $area]] % \
    leakage [format %.3f $total] uW \
    slvt_leakage [format %.3f $slvt_leakage] uW \
    slvt_twin_leakage [format %.3f $twin_leakage] uW \
    slvt_leakage_cost [format %.3f $cost] uW \
    slvt_leakage_cost_pct [format %.2f [percent $cost $total]] %] {
  puts $channel "$figure\t$value\t$unit"
}
close $channel
puts "$report: figures in $output"
