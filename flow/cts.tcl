# Clock tree preparation

set block [ord::get_db_block]

# pad wide cells, scan flops and clock gates
source $::env(RULES_TCL)
apply_padding_rule

# Price clock wires as M5 instead of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins, which go back on the leaves of the register tree afterwards.
# The tree builder would otherwise put the 20 macros on a tree of their own with a different insertion delay.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend ::macro_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::macro_clock_pins] macro clock pins detached"
