# Netlist of a layout

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set block [read_layout [check_env LAYOUT]]
set netlist [check_env NETLIST]
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "wrote $netlist"
