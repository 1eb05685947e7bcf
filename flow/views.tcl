# Hand-off views of one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)
puts "views: $corner corner from $::env(VIEWS_LAYOUT)"

# read this corner's Liberty alone
# With several corners loaded, a view takes the slow clock-to-output at the fast corner too.
foreach flavor {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# read routed design and parasitics
read_db $::env(VIEWS_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# write timing view
write_timing_model -library_name fex_$corner $views/fex_$corner.lib
puts "views: written $views/fex_$corner.lib"

# write abstract once
if {[info exists ::env(VIEWS_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  puts "views: written $::env(VIEWS_LEF)"
}
