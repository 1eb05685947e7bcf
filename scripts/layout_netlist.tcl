# Netlist of a layout

source [file join [file dirname [info script]] load_design.tcl]

load_layout layout-netlist [env_or NETLIST_LAYOUT ""]
set output [env_or NETLIST_OUTPUT build/checks/layout.v]
file mkdir [file dirname $output]
write_verilog $output
puts "layout-netlist: wrote $output"
