# Clock tree picture

source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $threads

# Read the stage's DEF
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set picture $::env(PNG)

# Show clock wires over the cells
# The viewer's display controls work only in its own window, opened offscreen here.
proc draw_clock {picture} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 2400 $picture
  puts "wrote $picture"
}

gui::show "draw_clock $picture" false
