# Scan shift mode

# core clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Scan shift and the reset bypass are on for the whole mode, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

# core domain ports
# In test mode the reset pin drives the synchronized reset directly, so it is timed as a data input.
set core_inputs [get_ports {upd_valid upd_data[*] rel_ready exp_tready time_now[*] rst_core_n scan_en test_mode}]
set core_outputs [get_ports {upd_ready rel_valid rel_handle[*] exp_tvalid exp_tdata[*] exp_tlast}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# fabric domain ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready rst_fabric_n}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_clock -max 3000 $fabric_inputs
set_input_delay {*}$fabric_clock -min 0 $fabric_inputs
set_output_delay {*}$fabric_clock -max 3000 $fabric_outputs
set_output_delay {*}$fabric_clock -min 0 $fabric_outputs

# scan ports, on the clock of their own chain
# Each chain keeps to one domain, so a chain whose first flop is clocked by clk_fabric has both its ports on that clock.
set fabric_registers [lmap register [all_registers -cells -clock clk_fabric] {get_full_name $register}]
foreach scan_input [get_ports {scan_in[*]}] {
  set index [lindex [regexp -inline {\[([0-9]+)\]} [get_full_name $scan_input]] 1]
  set chain_clock $core_clock
  foreach load [get_fanout -from $scan_input -flat -endpoints_only] {
    if {[get_full_name [get_cells -of_objects $load]] in $fabric_registers} {
      set chain_clock $fabric_clock
    }
  }
  set scan_output [get_ports "scan_out\[$index\]"]
  set_input_delay {*}$chain_clock -max 3000 $scan_input
  set_input_delay {*}$chain_clock -min 0 $scan_input
  set_output_delay {*}$chain_clock -max 3000 $scan_output
  set_output_delay {*}$chain_clock -min 0 $scan_output
}

# clock domain crossings
# The tester runs the two clocks apart in shift as well. Functional crossings are bounded to one functional core period as in functional mode and have no hold check, and no scan chain crosses.
if {![info exists ::fex_core_period]} {
  set ::fex_core_period 1111
}
set_max_delay $::fex_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $::fex_core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
