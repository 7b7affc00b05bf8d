# Placement

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the floorplan
load_stage [stage_env IN]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_routing_layers -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Place globally for timing and routes
global_placement -timing_driven -routability_driven -density $place_density
report_stage place_global

# Scan chains by location
source [file join $project_root flow scan_stitch.tcl]

# Spare cells, after the stitch so that it leaves them out, and before repair
source [file join $project_root flow spares.tcl]
spare_insert [spare_plan]

# Repair slews, loads and fanouts, then legalise
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage place_repaired

# Repair setup at the slow corner
repair_timing -setup
detailed_placement

# Hand SLVT cells back to LVT where their paths have slack to spare
# Cells with the most slack go first. A swap that leaves the cell's own output
# under the margin is undone, so no path through a swapped cell drops below it.
estimate_parasitics -placement
set candidates {}
set cells 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[vt_of [$master getName]] ne "SL"} {
    continue
  }
  incr slvt
  set output [$inst getFirstOutput]
  if {$output eq "NULL"} {
    continue
  }
  set slack [get_property [sta::find_pin [$output getName]] slack_max]
  if {$slack ne "" && $slack > $slvt_recovery_margin} {
    lappend candidates [list $slack $inst]
  }
}
set wanted [expr {$slvt - int($slvt_target_share * $cells)}]
set handed 0
set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  if {$handed >= $wanted} {
    break
  }
  set inst [lindex $entry 1]
  set fast [$inst getMaster]
  set slow [[ord::get_db] findMaster [regsub {_SL$} [$fast getName] _L]]
  if {$slow eq "NULL" || ![$inst swapMaster $slow]} {
    continue
  }
  set slack [get_property [sta::find_pin [[$inst getFirstOutput] getName]] slack_max]
  if {$slack < $slvt_recovery_margin} {
    $inst swapMaster $fast
    incr kept
  } else {
    incr handed
  }
}
puts [format "PLACE SLVT %d of %d cells; %d handed to LVT, %d kept for slack" $slvt $cells $handed $kept]
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Route globally for the congestion figures
global_route -allow_congestion -congestion_report_file [file join [stage_dir] reports place_congestion.rpt]
estimate_parasitics -global_routing
report_stage place

set def [save_stage]
draw_picture $def place placement
draw_picture $def place_congestion congestion
