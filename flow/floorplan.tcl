# Floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Read the netlist
read_kit
set netlist [stage_env IN]
puts "netlist: $netlist"
read_verilog $netlist
link_design $design
load_constraints

# Count areas as they will be after the scan swap
set netlist_cell_area 0.0
set swapped_cell_area 0.0
set macro_area 0.0
set macro_counts [dict create]
set flop_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr macro_counts [$master getName]
    continue
  }
  set netlist_cell_area [expr {$netlist_cell_area + $area}]
  set name [$master getName]
  set tag [vt_of $name]
  set base [regsub {_ASAP7_75t_.*$} $name ""]
  if {[dict exists $scan_twins $base]} {
    set area [master_area [find_master "[dict get $scan_twins $base]_ASAP7_75t_$tag"]]
    incr flop_count
  } elseif {[dict exists $scan_twins_inverted $base]} {
    set area [expr {[master_area [find_master "[dict get $scan_twins_inverted $base]_ASAP7_75t_$tag"]] \
      + [master_area [find_master $scan_inverter]]}]
    incr flop_count
  }
  set swapped_cell_area [expr {$swapped_cell_area + $area}]
}
set sized_cell_area [expr {max($swapped_cell_area, $fp_cell_area_floor)}]

# Planned macros that the netlist lacks still count
set sized_macro_area 0.0
dict for {master count} $planned_macros {
  set found [expr {[dict exists $macro_counts $master] ? [dict get $macro_counts $master] : 0}]
  if {$found != $count} {
    puts "FLOORPLAN $master: $found in the netlist, $count planned"
  }
  set sized_macro_area [expr {$sized_macro_area + max($found, $count) * [master_area [find_master $master]]}]
}
set tap_area [master_area [find_master $tap_master]]

# Solve the die for the target utilisation
# Taps follow the core size, so the solution is repeated until it settles.
set tap_estimate 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set needed [expr {($sized_cell_area + $sized_macro_area + $tap_estimate) / $fp_utilisation}]
  set margin2 [expr {2.0 * $fp_margin}]
  set quadratic_b [expr {-$margin2 * ($fp_aspect + 1.0)}]
  set quadratic_c [expr {$margin2 * $margin2 - $needed}]
  set die_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $fp_aspect * $quadratic_c)) / (2.0 * $fp_aspect)}]
  set row_count [expr {int(ceil(($die_height - $margin2) / $fp_row_height))}]
  set core_height [expr {$row_count * $fp_row_height}]
  set die_height [expr {$core_height + $margin2}]
  set die_width [expr {round($fp_aspect * $die_height / $fp_site_width) * $fp_site_width}]
  set core_width [expr {$die_width - $margin2}]
  set taps_per_row [expr {2.0 + $core_width / $tap_distance}]
  set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
}
puts [format "FLOORPLAN the solve gives a die of %.3f x %.3f um for this netlist" $die_width $die_height]

# Keep the frozen outline
if {[info exists fp_frozen_die]} {
  lassign $fp_frozen_die die_width die_height
  set core_width [expr {$die_width - 2.0 * $fp_margin}]
  set core_height [expr {$die_height - 2.0 * $fp_margin}]
  set row_count [expr {int(round($core_height / $fp_row_height))}]
  if {abs($row_count * $fp_row_height - $core_height) > 1e-6} {
    error "frozen die height $die_height leaves a core of $core_height um, not a whole number of rows"
  }
  if {abs(round($die_width / $fp_site_width) * $fp_site_width - $die_width) > 1e-6} {
    error "frozen die width $die_width is not a whole number of sites"
  }
  set taps_per_row [expr {2.0 + $core_width / $tap_distance}]
  set tap_estimate [expr {$row_count * $taps_per_row * $tap_area}]
  puts [format "FLOORPLAN frozen outline %.3f x %.3f um" $die_width $die_height]
}
set core_area [expr {$core_width * $core_height}]

puts [format "FLOORPLAN netlist %s" [file tail $netlist]]
puts [format "FLOORPLAN flops %d, cell area %.0f um2 in the netlist, %.0f um2 after the scan swap" \
  $flop_count $netlist_cell_area $swapped_cell_area]
if {$swapped_cell_area < $fp_cell_area_floor} {
  puts [format "FLOORPLAN the netlist is below the planned %.0f um2, which sizes the die" $fp_cell_area_floor]
}
puts [format "FLOORPLAN macros %.0f um2 in the netlist, %.0f um2 sized, taps about %.0f um2" \
  $macro_area $sized_macro_area $tap_estimate]
puts [format "FLOORPLAN die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, %d rows" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $row_count]
puts [format "FLOORPLAN utilisation %.1f %% (cells %.0f + macros %.0f + taps %.0f over %.0f um2)" \
  [expr {100.0 * ($sized_cell_area + $sized_macro_area + $tap_estimate) / $core_area}] \
  $sized_cell_area $sized_macro_area $tap_estimate $core_area]

# Outline and tracks
initialize_floorplan -site $fp_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $fp_margin $fp_margin [expr {$fp_margin + $core_width}] [expr {$fp_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Macros
source [file join $project_root flow macros.tcl]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source [file join $project_root flow scan_swap.tcl]

# Pins
source [file join $project_root flow pins.tcl]

# Taps and power grid
source [file join $project_root flow pdn.tcl]

# Keep the figures for the floorplan document
file mkdir [file join [stage_dir] reports]
set stream [open [file join [stage_dir] reports floorplan.numbers] w]
puts $stream [list netlist [file tail $netlist] flops $flop_count netlist_cell_area $netlist_cell_area \
  swapped_cell_area $swapped_cell_area sized_cell_area $sized_cell_area macro_area $macro_area \
  sized_macro_area $sized_macro_area tap_estimate $tap_estimate die_width $die_width \
  die_height $die_height core_width $core_width core_height $core_height rows $row_count]
close $stream

report_stage floorplan
set def [save_stage]
draw_picture $def floorplan placement
draw_picture $def floorplan_grid grid
