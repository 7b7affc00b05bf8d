# Final database

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]

# Read the routed design at SS and FF
set ::clock_tree_built 1
load_stage_corners [stage_env IN]
set_layers

# Fill the rows
# Fillers alone: decap cells placed after routing can break spacing to the wires. Each
# threshold flavour has its own, since a gap takes the implant of the cells beside it.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Write the database, the DEF and the netlists
# The netlist without physical cells serves equivalence and gate-level simulation; the one
# with them, and with supplies, serves layout versus schematic.
set def [save_stage]
set netlist [file rootname [stage_env OUT]].v
set physical_netlist [file rootname [stage_env OUT]]_physical.v
write_verilog -remove_cells [list $tap_master {*}$fill_cells] $netlist
write_verilog -include_pwr_gnd $physical_netlist
puts "wrote $netlist and $physical_netlist"

# Merge the drawn cells into the GDS
# The SRAM macros of the kit have no drawn layout, so their cells stay empty.
set gds [stage_env GDS]
set cell_gds [lsort [glob [file join $platform_dir gds asap7sc7p5t_28_*_220121a.gds]]]
set gds_log [file join [stage_dir] 6_final_gds.log]
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec env DESIGN=$design DEF=$def GDS=$gds \
  LYT=[file join $platform_dir KLayout asap7.lyt] \
  LEFS=[join [concat [list $tech_lef] $cell_lefs $macro_lefs]] \
  CELL_GDS=[join $cell_gds] \
  ALLOW_EMPTY=^fake \
  $python [file join $project_root flow merge_gds.py] > $gds_log 2>@1
if {![file exists $gds]} {
  error "no GDS $gds, see $gds_log"
}
puts "wrote $gds"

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
