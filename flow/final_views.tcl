# Netlists and GDS of a final database
# Shared by the final stage and the metal-only ECO stage, so that a variant's files are
# written as the flow's are.

# Fill cells of each threshold flavour: a gap takes the implant of the cells beside it
proc final_fill_cells {} {
  set cells {}
  foreach vt {R L SL} {
    lappend cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  return $cells
}

# Write the netlists beside OUT and the GDS in GDS, from the stage's DEF
# The netlist without physical cells serves equivalence and gate-level simulation; the one
# with them, and with supplies, serves layout versus schematic. The SRAM macros of the kit
# have no drawn layout, so their cells stay empty in the GDS.
proc write_final_views {def} {
  set netlist [file rootname [stage_env OUT]].v
  set physical_netlist [file rootname [stage_env OUT]]_physical.v
  write_verilog -remove_cells [list $::tap_master {*}[final_fill_cells]] $netlist
  write_verilog -include_pwr_gnd $physical_netlist
  puts "wrote $netlist and $physical_netlist"

  set gds [stage_env GDS]
  set cell_gds [lsort [glob [file join $::platform_dir gds asap7sc7p5t_28_*_220121a.gds]]]
  set gds_log [file join [stage_dir] [file rootname [file tail $gds]]_gds.log]
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  exec env DESIGN=$::design DEF=$def GDS=$gds \
    LYT=[file join $::platform_dir KLayout asap7.lyt] \
    LEFS=[join [concat [list $::tech_lef] $::cell_lefs $::macro_lefs]] \
    CELL_GDS=[join $cell_gds] \
    ALLOW_EMPTY=^fake \
    $python [file join $::project_root flow merge_gds.py] > $gds_log 2>@1
  if {![file exists $gds]} {
    error "no GDS $gds, see $gds_log"
  }
  puts "wrote $gds"
}
