# Layout pictures

source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $threads

# Read the stage's DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set picture $::env(PNG)
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "placement"}]

# Route globally for the congestion map
if {$view eq "congestion"} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  set_routing_layers -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
  # One pass of overflow removal: in run r08 the viewer's router stopped in its second pass
  # with a 16-bit edge count run over (GRT-0229). The map shows congestion before repair.
  global_route -allow_congestion -verbose -congestion_iterations 1 -congestion_report_file [file rootname $picture].rpt
}

# The viewer's display controls work only in its own window, opened offscreen here
proc draw_layout {picture view} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Pins" visible true

  # Show supply straps in the grid view only
  if {$view eq "grid"} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  } else {
    gui::set_display_controls "Instances/Physical/*" visible false
  }
  # Spare clusters over the placed cells, without wires
  if {$view eq "spares"} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    select -type Inst -name spare_* -highlight 0
  }
  if {$view eq "congestion"} {
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
  }

  gui::fit
  save_image -width 2400 $picture
  puts "wrote $picture"
}

gui::show "draw_layout $picture $view" false
