# Abstract and netlists of the final layout

source [file join [file dirname [file normalize [info script]]] session.tcl]
set layout [read_input [stage_env LAYOUT]]
set lef [stage_env LEF]
set netlist [stage_env NETLIST]
set physical_netlist [stage_env PHYSICAL_NETLIST]

read_kit_lefs
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout

# Write the abstract
# Every layer that the block uses is blocked over the whole die, so the top routes over
# it only above M7 and reaches it only at its pins.
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef.tmp
file rename -force $lef.tmp $lef
puts "views: wrote $lef"

# Find the physical-only masters in use
set physical_masters {}
set physical_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master]} {
    dict incr physical_masters [$master getName]
    incr physical_count
  }
}
puts "views: $physical_count physical-only instances of [dict size $physical_masters] masters: [lsort [dict keys $physical_masters]]"

# Write both netlists
# The logical netlist serves simulation, equivalence and timing; the physical one keeps
# fillers and taps with their supply pins, for layout versus schematic.
file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical_masters] $netlist.tmp
file rename -force $netlist.tmp $netlist
puts "views: wrote $netlist"
write_verilog -include_pwr_gnd $physical_netlist.tmp
file rename -force $physical_netlist.tmp $physical_netlist
puts "views: wrote $physical_netlist"
