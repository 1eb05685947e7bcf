# Placed netlist for the equivalence check

set placed_def $::env(PLACED_DEF)
set netlist $::env(NETLIST_OUTPUT)
set lef_dir $::env(PLATFORM_DIR)/lef

# read the layout
puts "placed-netlist: reading $placed_def"
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $placed_def
set block [ord::get_db_block]

# drop physical-only cells
# Taps, fill and decaps have supply pins alone and would show up as cells without a function.
set physical 0
foreach inst [$block getInsts] {
  set signal_pins 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
  }
  if {$signal_pins == 0} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "placed-netlist: removed $physical physical-only cells"

# take off the scan outputs
# Every scan_out is the chain tail ANDed with test_mode. The RTL ties it to 0, so the port
# and the gate that drives only it leave the copy, and the check covers the functional mode.
set scan_ports 0
set scan_gates 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  odb::dbBTerm_destroy $bterm
  incr scan_ports
  if {$net eq "NULL"} continue
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [[lindex $pins 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $pins 0] getInst]
    incr scan_gates
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "placed-netlist: removed $scan_ports scan output ports and $scan_gates gates behind them"
if {$scan_ports == 0} {
  puts "placed-netlist: no scan_out port found"
  exit 1
}

# write the copy
file mkdir [file dirname $netlist]
write_verilog $netlist

# cut the empty bus declaration
# The writer still declares scan_out after all its bits are gone, so it is cut from the text.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub {\n\s*scan_out,} $text {} text
regsub {,\s*scan_out\)} $text {)} text
regsub {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out;} $text {} text
if {[regexp {[^\w\\]scan_out\W} $text]} {
  puts "placed-netlist: scan_out is still named in $netlist"
  exit 1
}
set channel [open $netlist w]
puts -nonewline $channel $text
close $channel
puts "placed-netlist: wrote $netlist"
