# Routed database timed at a shorter core clock

set tightening [expr {[info exists ::env(ECO_TEST_TIGHTENING)] ? $::env(ECO_TEST_TIGHTENING) : 130}]
set sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# shorten the core clock period
set file [open $sdc]
set text [read $file]
close $file
if {![regexp {create_clock -name clk_core -period (\S+)} $text -> period]} {
  error "clock tightened: no core clock in $sdc"
}
set shorter [format %.4f [expr {$period - $tightening}]]
regsub {(create_clock -name clk_core -period )\S+} $text "\\1$shorter" text
set file [open $sdc w]
puts -nonewline $file $text
close $file
puts "clock tightened: clk_core period $period ps to $shorter ps"
