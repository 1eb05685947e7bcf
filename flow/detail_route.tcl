# Detailed routing preparation

# Refuse to route while global routing left overflow or timing far from met.
set summary [open $::env(REPORTS_DIR)/global_route_summary.txt]
set figures [read $summary]
close $summary
puts "detail route: global route gave $figures"
if {[dict get $figures overflow] > 0} {
  error "detail route: global routing left [dict get $figures overflow] overflowing edges"
}
if {[dict get $figures setup_ps] < -60.0} {
  error "detail route: setup misses by [dict get $figures setup_ps] ps after global routing"
}
