# Final database

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]
source [file join $project_root flow final_views.tcl]

# Read the routed design at SS and FF
set ::clock_tree_built 1
load_stage_corners [stage_env IN]
set_layers

# Fill the rows
# Fillers alone: decap cells placed after routing can break spacing to the wires.
filler_placement [final_fill_cells]
global_connect
check_placement -verbose

# Write the database, the DEF, the netlists and the GDS
set def [save_stage]
write_final_views $def

# Time on extracted wires
set spef [file rootname [stage_env OUT]].spef
extract_wires [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_clock_tree final clk
report_clock_tree final pclk
report_stage final
report_hold final

draw_picture $def final placement
draw_clock_picture $def final_clock
