# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_1_fill.odb ../base/6_1_fill.sdc
set block [ord::get_db_block]

# pad wide cells, scan flops and clock gates
source $::env(RULES_TCL)
apply_padding_rule

# time the routed wires
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
puts "eco: before the round"
report_worst_slack -max
report_worst_slack -min
report_tns

# note cells, masters and places
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repair on routed parasitics
remove_fillers
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental

# Strip the wires of every net on a new, resized or moved cell, so that the router connects them afresh.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets to route again"

# route, fill and connect supplies
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_end.spef
read_spef $::env(RESULTS_DIR)/eco_end.spef
puts "eco: after the round"
report_worst_slack -max
report_worst_slack -min
report_tns

# hand result to final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
