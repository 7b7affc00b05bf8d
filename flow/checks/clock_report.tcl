# Clock arrivals at one corner

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set layout [check_env LAYOUT]
set corner [check_env CORNER]
set report_path [check_env REPORT]
if {$corner ni {SS FF TT}} {
  error "corner $corner is not SS, FF or TT"
}
set block [read_layout $layout]

# Libraries of the corner
# The SRAM macros have one typical view, which serves every corner.
set corner_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]]]
    if {[llength $found] == 0} {
      error "no $group $vt library at $corner in $lib_dir"
    }
    lappend corner_libs {*}$found
  }
  lappend corner_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
foreach master $macro_masters {
  lappend corner_libs [file join $lib_dir $master.lib]
}
foreach lib $corner_libs {
  read_liberty $lib
}

# Functional constraints with the tree propagated
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Insertion delay is a figure of the tree itself, so the derates for
# variation come off and late and early arrivals are nominal.
unset_timing_derate

# Parasitics
# A SPEF from the final stage comes first. A routed layout is extracted with
# the platform's rules; a placed one gets estimates, which the judge refuses
# unless told that the layout is not routed.
proc is_routed {block} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file isfile $::env(SPEF)]} {
    error "no SPEF $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "spef $::env(SPEF)"
} elseif {[is_routed $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  set spef [file rootname $report_path].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted [file join $platform_dir rcx_patterns.rules]"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated placement"
}
puts "clock report: parasitics $parasitics"

# Clock pins of flops and macros
proc sink_entry {kind pin master} {
  set full [get_full_name $pin]
  set slash [string last / $full]
  set instance [string range $full 0 [expr {$slash - 1}]]
  set pin_name [string range $full [expr {$slash + 1}] end]
  # Falling-edge flops take their clock at the falling edge.
  set edge [expr {[string match {*DFFL*} $master] || [string match {SDFL*} $master] ? "fall" : "rise"}]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [list $kind $instance $pin_name $master $edge $clocks \
    [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge]]
}

# Database instance of a timer name
# A database read from DEF keeps the backslashes before brackets.
proc find_instance {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Flops from the timer
# Clock gates are not sinks; the registers behind them are. Macros follow.
# A flop whose clock pin is tie-driven has no clock and no arrival: it gets a TIED line with
# the state of its SI, and the judge leaves out those named spare_* (unused spares) and fails
# the others.
set sinks {}
set tied {}
foreach pin [all_registers -clock_pins] {
  set full [get_full_name $pin]
  set name [string range $full 0 [expr {[string last / $full] - 1}]]
  set inst [find_instance $block $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  set pin_name [string range $full [expr {[string last / $full] + 1}] end]
  if {[tie_driven [$inst findITerm $pin_name]]} {
    set si [$inst findITerm SI]
    set si_state [expr {$si eq "NULL" ? "no_si" : ([tie_driven $si] ? "si_tied" : "si_free")}]
    lappend tied [list $name $pin_name $master $si_state]
    continue
  }
  lappend sinks [sink_entry flop $pin $master]
}

# Every clock pin of every macro
# A write port's clock is no register clock to the timer, so Liberty decides.
set macros_placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lappend macros_placed [$inst getName]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set library_pin [get_lib_pins $master/[get_property $pin lib_pin_name]]
    if {[get_property $library_pin is_clock]} {
      lappend sinks [sink_entry macro $pin $master]
    }
  }
}

set macros_seen [lsort -unique [lmap sink $sinks {expr {[lindex $sink 0] eq "macro" ? [lindex $sink 1] : [continue]}}]]
puts "clock report: [llength $sinks] clock pins, [llength $macros_seen] of [llength $macros_placed] macros have one,\
  [llength $tied] flop clock pins tie-driven"

# Raw arrivals
file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report "CLOCK_REPORT corner $corner"
puts $report "LAYOUT $layout"
puts $report "PARASITICS $parasitics"
puts $report "UNITS time [sta::unit_suffix time] scale [sta::unit_scale time]"
puts $report "MACROS [llength $macros_placed]"
foreach sink $sinks {
  lassign $sink kind instance pin_name master edge clocks late early
  if {[llength $clocks] != 1} {
    set clocks [list [expr {[llength $clocks] == 0 ? "none" : [join $clocks ,]}]]
  }
  if {$late eq "" || $early eq ""} {
    set late none
    set early none
  }
  puts $report "SINK [lindex $clocks 0] $kind $instance $pin_name $master $edge $late $early"
}
foreach flop $tied {
  puts $report "TIED flop [join $flop]"
}
puts $report "END [llength $sinks] sinks [llength $tied] tied"
close $report
puts "clock report: wrote $report_path"
