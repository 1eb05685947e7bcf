# Timing view of one corner

source [file join [file dirname [info script]] views_libraries.tcl]

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
puts "views: $corner timing view from $::env(VIEWS_LAYOUT)"

# read this corner alone
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses at the top.
foreach library [corner_libraries $platform $corner] {
  read_liberty $library
}
read_db $::env(VIEWS_LAYOUT)
read_spef [string map [list %CORNER% $corner] $::env(VIEWS_SPEF)]

# read the hand-off constraints without port drivers
# The timing model counts an input's driving cell into every arc from it, the clock's too, where the chip's own drivers belong.
set channel [open $::env(VIEWS_SDC)]
set text [read $channel]
close $channel
regsub -all {\\\n} $text { } text
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell }]
set sdc $::env(VIEWS_WORK)/liberty_$corner.sdc
set channel [open $sdc w]
puts $channel [join $kept \n]
close $channel
puts "views: [expr {[llength [split $text \n]] - [llength $kept]}] port drivers left out in $sdc"
read_sdc $sdc

# write the timing view
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $output
puts "views: written $output"
