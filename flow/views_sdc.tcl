# Hand-off constraints of one mode

source [file join [file dirname [info script]] views_libraries.tcl]

set platform $::env(PLATFORM_DIR)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
set output $::env(VIEWS_OUTPUT)
puts "views: $mode constraints from $::env(VIEWS_CONSTRAINTS), corners $corners"

# read every corner with its parasitics
# The port budgets then count from the register nearest the mean clock arrival at all corners together.
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $platform $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_LAYOUT)
foreach corner $corners {
  read_spef -corner $corner [string map [list %CORNER% $corner] $::env(VIEWS_SPEF)]
}

# resolve the budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)
set_propagated_clock [all_clocks]
write_sdc $output.written

# drop the library from the port drivers
# The writer names the first corner's library, which a session at another corner does not hold.
set channel [open $output.written]
set text [read $channel]
close $channel
set count [regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
file delete $output.written
puts "views: $count port drivers freed of their library"
puts "views: written $output"
