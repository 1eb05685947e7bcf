# Functional mode

# core clock
# The period is the 900 MHz part's unless a speed grade's settings have set it before this file.
if {![info exists ::fex_core_period]} {
  set ::fex_core_period 1111
}
create_clock -name clk_core -period $::fex_core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# fabric clock
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# west, update ingress and handle release
set west_inputs [get_ports {upd_valid upd_data[*] rel_ready}]
set west_outputs [get_ports {upd_ready rel_valid rel_handle[*]}]
set_input_delay {*}$core_clock -max 722 $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs
set_output_delay {*}$core_clock -max 722 $west_outputs
set_output_delay {*}$core_clock -min 0 $west_outputs

# east, export stream
set east_inputs [get_ports exp_tready]
set east_outputs [get_ports {exp_tvalid exp_tdata[*] exp_tlast}]
set_input_delay {*}$core_clock -max 445 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs
set_output_delay {*}$core_clock -max 445 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# north, current time
set_input_delay {*}$core_clock -max 555 [get_ports {time_now[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {time_now[*]}]

# north, AHB-Lite register port
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_clock -max 1100 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1100 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# asynchronous resets
# A reset pin drives the asynchronous set pins of its own two-flop synchronizer, whose second flop gates upd_ready, rel_valid, exp_tvalid and ahb_hreadyout, so the pin reaches those outputs through the set arc. Synthesis merges the synchronizer's test-mode bypass into the reset gating, where the test_mode case value no longer cuts it, so the pin also reaches every data input and clock gate enable that takes the synchronized reset. These paths carry no event while test_mode is low. All of them are bounded to one core period, the paths to the core's outputs included, and have no hold check. The zero input delay names the domain and sits at the clock source, not at the mean register arrival, so that each bound counts from the pin.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fabric 0 [get_ports rst_fabric_n]
set_max_delay $::fex_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# The fabric reset also reaches ahb_hreadyout through its synchronizer's set arc and the response gate, which holds the output high in reset. One core period less the register port's 1,100 ps output delay leaves 11 ps, and no bound above a core period is allowed, so that path is false. The interface needs the output high only from the second clk_fabric edge after the pin falls, and the path is a few hundred picoseconds long.
set_false_path -from [get_ports rst_fabric_n] -to [get_ports ahb_hreadyout]

# clock domain crossings
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or a register held stable from request to acknowledge, so each direction is bounded to one core period and has no hold check.
set_max_delay $::fex_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay $::fex_core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# scan inputs
# Scan inputs feed only scan data pins, which no flop samples while scan_en is low, and have no functional budget. They are held low in functional mode, and the shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]
