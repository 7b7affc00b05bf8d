# Timing model of one corner

source [file join [file dirname [file normalize [info script]]] session.tcl]
set layout [read_input [stage_env LAYOUT]]
set spef [read_input [stage_env SPEF]]
set constraints [read_input [stage_env SDC]]
set corner [stage_env CORNER]
set output [stage_env MODEL]

# Read the layout at its corner alone
# With several corners loaded, a fast model takes slow clock-to-output times.
read_kit_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $layout
read_spef $spef

# Model constraints
# A driving cell on the clock port would count into every arc, so the file has none.
set stream [open $constraints]
set text [read $stream]
close $stream
if {[regexp -line {^\s*set_driving_cell} $text]} {
  error "$constraints sets a driving cell"
}
read_sdc $constraints

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
file mkdir [file dirname $output]
write_timing_model -library_name ${design}_$corner -cell_name $design $output.tmp
file rename -force $output.tmp $output
puts "views: wrote $output"
