# Picture of a metal-only change: the used spares and the nets that the ECO stage routed
# again, in a window round them. DEF is the variant's DEF, PNG the picture, REPORT the stage's
# reports/spare_eco.rpt, whose 'spares used' and 'nets routed again' lines name them.

source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set picture $::env(PNG)

set stream [open $::env(REPORT) r]
set text [read $stream]
close $stream
if {![regexp -line {^spares used: (.+)$} $text -> spares] \
    || ![regexp -line {^nets touched: .*nets routed again: [0-9]+ \((.+)\)$} $text -> nets]} {
  error "no 'spares used' or 'nets routed again' line in $::env(REPORT)"
}
set nets [split [string map {", " ","} $nets] ","]
set block [ord::get_db_block]

# Window: the used spares and every pin of the rerouted nets, with 5 um round them
set xs {}
set ys {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in $::env(DEF)"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DEF)"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set unit [$block getDbUnitsPerMicron]
set margin [expr {5 * $unit}]
set window [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($unit)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($unit)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($unit)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($unit)}]]
puts "eco picture: [llength $spares] spares, [llength $nets] nets, window $window um"

proc draw_eco {picture window spares nets} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Nets/Signal" visible false
  foreach name $spares {
    select -type Inst -name $name -highlight 0
  }
  foreach name $nets {
    select -type Net -name $name -highlight 1
  }
  gui::zoom_to {*}$window
  save_image -area $window -width 1600 $picture
  puts "wrote $picture"
}

gui::show [list draw_eco $picture $window $spares $nets] false
