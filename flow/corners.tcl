# Corners and reports after placement

# Fast corner libraries
# Each slow file has a fast twin of the same release; the macros have one view for both.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
foreach lib $fast_libs {
  if {![file exists $lib]} {
    error "no fast library $lib"
  }
}

# Hold repair cells
# The platform bars every *xp* cell for pin access, the HB delay cells with them. They give
# about 34 ps of hold at FF for 0.10 um2, far less area than buffer chains at macro inputs.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Database of an earlier stage at SS and FF
proc load_stage_corners {database} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_db $database
  load_constraints
  unset_dont_use $::hold_cells
}

# Routing layers
# Leaf clock nets take the signal layers; the trunk nets above them take the clock range.
proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_routing_layers -clock $::trunk_min_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::route_adjustment
}
set trunk_min_layer M5

# Sink pins of a clock: register clock pins and macro clock pins
proc clock_sinks {clock_name} {
  set sinks {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set is_macro [$master isBlock]
    foreach iterm [$inst getITerms] {
      # Register clock pins are CLOCK in the cells' LEF; the macros' LEF calls theirs SIGNAL.
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] ne "CLOCK" && !($is_macro && [string match *clk [$mterm getName]])} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || $pin eq "NULL" || ![get_property $pin is_register_clock]} {
        continue
      }
      set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
      if {$clock_name ni $clocks} {
        continue
      }
      lappend sinks [list $pin [sink_group $inst $is_macro]]
    }
  }
  return $sinks
}

# Group of a sink: the macro's master, or the register's top unit
proc sink_group {inst is_macro} {
  if {$is_macro} {
    return "macro [[$inst getMaster] getName]"
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[string first . $name] < 0} {
    return "flops top"
  }
  set unit [lindex [split $name .] 0]
  regsub {\[[0-9]+\]$} $unit {[*]} unit
  return "flops $unit"
}

# Latency and skew of a clock at SS, by group
# The late arrival at each sink pin is taken, with the constraints' 5 % late derate on cells
# and nets, so the figures are those that setup sees at SS. Every clock path element carries
# that derate, so the first line also gives the figures without it.
set clock_late_derate 1.05
proc report_clock_tree {name clock_name} {
  set sinks [clock_sinks $clock_name]
  if {[llength $sinks] == 0} {
    error "clock $clock_name has no sinks"
  }
  set groups [dict create]
  set low 1e9
  set high -1e9
  set total 0.0
  foreach sink $sinks {
    lassign $sink pin group
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict lappend groups $group $arrival
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  set lines {}
  lappend lines [format "clock %s: %d sinks, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps at SS; without the derate %.1f to %.1f ps, skew %.1f ps" \
    $clock_name [llength $sinks] $low $high [expr {$total / [llength $sinks]}] [expr {$high - $low}] \
    [expr {$low / $::clock_late_derate}] [expr {$high / $::clock_late_derate}] [expr {($high - $low) / $::clock_late_derate}]]
  lappend lines [format "%-32s %6s %8s %8s %8s" group sinks min_ps mean_ps max_ps]
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    lappend lines [format "%-32s %6d %8.1f %8.1f %8.1f" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  set report [file join [stage_dir] reports ${name}_$clock_name.clock]
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream [join $lines "\n"]
  close $stream
  foreach line $lines {
    puts "CLOCK $line"
  }
  return [list $low $high]
}

# Hold at FF and the area of hold cells
proc report_hold {name} {
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set lines {}
  lappend lines [format "hold WNS %.1f ps, TNS %.1f ps (worst corner, FF)" \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  lappend lines [format "hold cells %d, %.1f um2, %.2f %% of %.0f um2 of standard cells" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
  set report [file join [stage_dir] reports $name.hold]
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream [join $lines "\n"]
  close $stream
  foreach line $lines {
    puts "REPORT $line"
  }
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 > [file join [stage_dir] reports $name.hold_paths]
}

# Clock picture, drawn by OpenROAD's own viewer from the DEF
proc draw_clock_picture {def name} {
  if {!$::pictures} {
    puts "picture $name left out (PICTURES=0)"
    return
  }
  set picture [file join [stage_dir] pictures $name.png]
  file mkdir [file dirname $picture]
  set log [file join [stage_dir] pictures $name.log]
  exec env QT_QPA_PLATFORM=offscreen DEF=$def PNG=$picture THREADS=$::threads \
    openroad -no_splash -exit [file join $::project_root flow clock_picture.tcl] > $log 2>@1
  if {![file exists $picture]} {
    error "no picture $picture, see $log"
  }
  puts "picture $picture"
}
