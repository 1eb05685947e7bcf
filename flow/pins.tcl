# Pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# spine edges, as the macro rows leave them
set record_height [expr {double([[[ord::get_db] findMaster fakeram7_256x256] getHeight]) / $dbu}]
set band_height 38.0
if {[info exists ::env(FEX_BAND_HEIGHT)]} {
  set band_height $::env(FEX_BAND_HEIGHT)
}
set spine_bottom [expr {$record_height + 2.0}]
set spine_top [expr {$die_height - $band_height - $record_height - 2.0}]

# west, update ingress and handle release on M4
set_io_pin_constraint -pin_names [get_ports {upd_* rel_*}] -region left:$spine_bottom-$spine_top

# east, export stream on M4
set_io_pin_constraint -pin_names [get_ports {exp_*}] -region right:$spine_bottom-$spine_top

# north, core clock at the middle on M5
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [get_ports clk_core] -region top:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

# north, registers, time, fabric clock, resets and test on M5
set_io_pin_constraint -pin_names [get_ports {ahb_* time_now* clk_fabric rst_core_n rst_fabric_n scan_* test_mode}] -region top:*
