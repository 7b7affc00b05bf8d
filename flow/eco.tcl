# Timing ECO on the routed design

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]
source [file join $project_root flow clock_balance.tcl]
source [file join $project_root flow detailed_route.tcl]

# Read the routed design with its extracted wires
# The SPEF comes from the routing stage. Extracting here would drop the router's patches
# from a database that may be written unchanged.
set ::clock_tree_built 1
set routed [stage_env IN]
load_stage_corners $routed
set_layers
set spef [file rootname $routed].spef
if {![file exists $spef]} {
  error "no extracted wires $spef beside $routed"
}
read_spef -corner slow $spef
read_spef -corner fast $spef
report_clock_tree eco_before clk
report_stage eco_before
report_hold eco_before

# Time the scan shift mode
# The flow's own mode holds test_mode at 0. In scan shift the reset pins reach the
# registers through the test-mode bypass, bounded at 909 ps, and only this mode times it.
proc shift_mode_slack {} {
  set ::SIGNOFF_MODE shift
  load_constraints
  set slack [sta::worst_slack -max]
  unset ::SIGNOFF_MODE
  unset_case_analysis [get_ports scan_en]
  load_constraints
  return $slack
}
# Decide whether the routed design needs repair
# The hold margin covers the difference between this timer's corners and sign-off's.
# The setup margin covers routing the changed nets again: with none, a repair to 0 ps
# ended at -4.8 ps after the ECO's own detailed route.
set setup_margin 10
set hold_margin 3
# Each pass routes only the nets that it changed, so a second pass mends what that
# route moved: in one pass, a repair to +3 ps of hold ended at -14 ps after the reroute.
# A fourth pass runs only when the third leaves a miss: with the spares in, the third pass's
# slew repair buffered a net that crosses a table column with a BUFx2 that drives 43.6 fF,
# and setup fell from +9.6 to -83.7 ps at SS with no pass left to mend it.
set eco_passes 4
# The clock is balanced at its branches in every pass that finds it over the aim, on the
# extracted wires of the pass before, to 52 ps at SS: the clock report's limit is 60 ps at SS,
# FF and TT. Each pass's reroute moves the skew: in run r19 it rose from 58.9 ps after the
# second pass's balance to 65.4 ps after its reroute, so the third and fourth passes balance too.
set eco_route_calls 4
set clock_skew_aim 52
set clock_balance_passes 4

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set shift_before [shift_mode_slack]
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
  puts [format "ECO pass %d: WNS %.1f ps at SS, hold WNS %.1f ps at FF, shift mode WNS %.1f ps" $pass \
    $setup_before $hold_before $shift_before]
  set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "ECO $limit_violations slew and capacitance violations"
  set skew_before [balance_skew]
  puts [format "ECO pass %d: clk skew %.1f ps at SS without derates" $pass $skew_before]
  set balance [expr {$pass <= $clock_balance_passes && $skew_before > $clock_skew_aim}]
  set needs_repair [expr {$setup_before < $setup_margin || $hold_before < $hold_margin \
    || $shift_before < $setup_margin || $limit_violations > 0 || $balance}]
  if {!$needs_repair} {
    puts "ECO pass $pass: no repair needed"
    if {$pass == 1} {
      save_stage
    }
    break
  }

  # Note every cell's master and place
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair on the extracted wires
  global_route -start_incremental
  set ::balance_touched {}
  if {$balance} {
    balance_clock $clock_skew_aim
    puts [format "ECO pass %d: clk skew %.1f ps at SS after the balance, on the wires before it" $pass [balance_skew]]
  }
  if {$setup_before < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  repair_timing -hold -hold_margin $hold_margin

  # Repair slews and loads
  # Hold cells are weak (HB, 0.67x drive), and some drive wires that extraction reads longer
  # than the estimates did.
  repair_design

  # Repair the scan shift mode
  if {$shift_before < $setup_margin} {
    set ::SIGNOFF_MODE shift
    load_constraints
    repair_timing -setup -setup_margin $setup_margin
    unset ::SIGNOFF_MODE
    unset_case_analysis [get_ports scan_en]
    load_constraints
  }

  # Legalise the new and resized cells alone
  # Cells that did not change are locked, so they keep their wires.
  set changed [dict create]
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name 1
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net at a changed or moved cell
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]}]
    if {!$moved && ![dict exists $changed $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  # Nets that the clock balance joined or left
  foreach net $::balance_touched {
    dict set touched [$net getName] $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO [dict size $changed] cells changed, [dict size $touched] nets to route again"
  global_route -end_incremental
  global_connect

  # Route the changed nets
  set drc_report [file join [stage_dir] reports eco_drc.rpt]
  route_in_detail ECO $drc_report $eco_route_calls
  save_stage

  # Time on extracted wires
  set spef [file rootname [stage_env OUT]].spef
  extract_wires [file join $platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_clock_tree eco clk
  report_stage eco
  report_hold eco
  puts [format "ECO shift mode WNS %.1f ps" [shift_mode_slack]]
}
