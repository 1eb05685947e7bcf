# Placement gates

source [file join [file dirname [info script]] .. scripts load_design.tcl]
set check stage-gates
set failures 0

# Load the placed layout with the slow corner views
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set block [load_layout $check [env_or GATE_LAYOUT ""]]
foreach lib [lsort [glob $platform/lib/NLDM/*_SS_nldm_*.lib*]] {
  if {[regexp {_(L|SL)VT_SS} $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the constraints and catch names that match nothing
# The timer only warns about an unmatched name, so its printed warnings are collected and counted.
set sdc [env_or GATE_SDC constraints/func.sdc]
puts "$check: reading $sdc"
sta::redirect_string_begin
read_sdc $sdc
set sdc_log [sta::redirect_string_end]
set warnings [regexp -all -line {^\[?WARNING|^Warning} $sdc_log]
puts -nonewline $sdc_log
if {$warnings > 0} {
  puts "FAIL $check: $warnings warnings while reading $sdc"
  incr failures
} else {
  puts "PASS $check: every constraint in $sdc matched"
}

# Count unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $setup_log -> unconstrained
if {$unconstrained > 0} {
  puts -nonewline $setup_log
  puts "FAIL $check: $unconstrained unconstrained endpoints"
  incr failures
} else {
  puts "PASS $check: no unconstrained endpoint"
}

# Check that every macro is placed inside the die, on the grid, and apart from the others
# The die bounds the macros, not the core: the outer record macros are flush with the west and east die edges,
# and the rows stop short of the east edge by the part of a site that the die width leaves over.
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    puts "$check: macro $name is not placed"
    incr bad_macros
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "$check: macro $name lies outside the die"
    incr bad_macros
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    puts "$check: macro $name is off the manufacturing grid"
    incr bad_macros
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "$check: macros $name and [$other getName] overlap"
      incr bad_macros
    }
  }
}
if {[llength $macros] != 20 || $bad_macros > 0} {
  puts "FAIL $check: [llength $macros] macros, $bad_macros faults"
  incr failures
} else {
  puts "PASS $check: 20 macros placed legally"
}

# Check that every supply pin is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      if {$open_supplies < 5} {
        puts "$check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "FAIL $check: $open_supplies supply pins unconnected"
  incr failures
} else {
  puts "PASS $check: every supply pin is connected"
}

if {$failures > 0} {
  puts "FAIL $check: $failures gates failed"
  exit 1
}
puts "PASS $check"
