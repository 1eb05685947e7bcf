# Synthesis of fex

# Usage: gatesyn tools/synth.tcl OUTPUT_FOLDER [BANK_QUEUE_DEPTH]
set root [file dirname [file dirname [file normalize [info script]]]]
set output [file normalize [lindex $argv 0]]
set depth [expr {[llength $argv] > 1 ? [lindex $argv 1] : 4}]
file mkdir $output
puts "synthesis of fex, BANK_QUEUE_DEPTH $depth, into $output"

set_thread_count 4

# slow corner libraries
# LVT goes first so that flops and clock cells default to it. The macros come last, since the first file sets the time unit.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  lappend libraries $lib_dir/$macro.lib
}
read_liberty $libraries
read_lef [list $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# barred cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN for the scan swap.
# FAx1 is the slow full adder that the stock adder map picks, and sums are faster from plain gates.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* FAx1_*}

# registers as written
# Registers stay one for one with the RTL so that the RTL check and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
read_rtl -top fex -parameter BANK_QUEUE_DEPTH=$depth {*}$::env(SYNTH_SOURCES)
set constraints $root/constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
  set constraints $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $constraints

# build
synthesize
report_results
report_estimate -path_count 20 > $output/estimate.txt
report_cell_usage -flat > $output/cells.txt
write_netlist -noattr $output/fex.v
puts "netlist written to $output/fex.v"
