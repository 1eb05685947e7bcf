# Routed database with hold buffers taken out

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
source $::env(ECO_TOOL_TCL)
set count [expr {[info exists ::env(ECO_TEST_BUFFERS)] ? $::env(ECO_TEST_BUFFERS) : 8}]

# time the routed wires
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/hold_removed.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Return the input and output pins of a buffer.
proc buffer_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input $iterm }
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  return [list $input $output]
}

# rank hold buffers by hold slack
set candidates {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  lassign [buffer_pins $inst] input output
  if {$input eq "" || $output eq ""} continue
  # Leave port nets and the cells kept by dont_touch, which the flow placed by hand.
  if {[llength [[$output getNet] getBTerms]] > 0 || [llength [[$input getNet] getBTerms]] > 0} continue
  set kept 0
  foreach iterm [concat [[$input getNet] getITerms] [[$output getNet] getITerms]] {
    if {[[$iterm getInst] isDoNotTouch]} { set kept 1 }
  }
  if {$kept} continue
  set slack [get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] slack_min]
  lappend candidates [list $slack $inst]
}
set candidates [lsort -real -index 0 $candidates]
puts "hold removed: [llength $candidates] hold buffers found"

# Take out the buffers nearest to missing hold, one a net, and join their loads to their inputs.
global_route -start_incremental
set used {}
set removed 0
foreach candidate $candidates {
  if {$removed >= $count} break
  lassign $candidate slack inst
  lassign [buffer_pins $inst] input output
  set input_net [$input getNet]
  set output_net [$output getNet]
  if {[dict exists $used [$input_net getName]] || [dict exists $used [$output_net getName]]} continue
  dict set used [$input_net getName] 1
  dict set used [$output_net getName] 1
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} { lappend loads $iterm }
  }
  puts [format "hold removed: %s (%s) at %.2f ps hold slack, %d loads" [$inst getName] \
    [[$inst getMaster] getName] $slack [llength $loads]]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
  set wire [$input_net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr removed
}
global_route -end_incremental

# route the joined nets
detailed_route -output_drc $::env(REPORTS_DIR)/hold_removed_drc.rpt -verbose 1

# time the damaged layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
  puts [format "hold removed: %d buffers out, hold WNS at %s %.2f ps" $removed $corner [corner_worst_slack $corner min]]
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
