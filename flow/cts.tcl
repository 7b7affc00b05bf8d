# Clock tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]

# Read the placement at SS and FF
load_stage_corners [stage_env IN]
set_layers

# Buffer the ports
# Sign-off asks for a buffer at each port that switches, and 77 APB ports met logic
# directly. A port whose net meets anything but one buffer gets its own, next to its pin.
# An output's buffer drives the port alone, since some output nets also feed the block.
# dont_touch keeps timing repair from taking a port buffer out again.
set port_buffer BUFx4_ASAP7_75t_R
set port_buffers {}
set number 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [odb::dbInst_create [block] [find_master $port_buffer] "port_buffer_$number"]
  set buffer_net [odb::dbNet_create [block] "port_net_$number"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $buffer_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer_net swapNetNames $net
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers [$buffer getName]
  incr number
}
set_dont_touch [get_cells $port_buffers]
detailed_placement
puts "CTS [llength $port_buffers] port buffers"

# Take the SRAM clock gates off the core clock
# Each SRAM clock pin has its own gate in its RAM wrapper. The tree builder would balance the
# gates' inputs to the register leaves, so every macro pin would come one gate delay late. The
# gates go on the tree once it is built, each at its macro's pin edge. The plane table's write
# gate comes off pclk too: left on it, the builder resized the gate and buffered its output.
set sram_gate_master ICGx8DC_ASAP7_75t_SL
set core_clock_net [[[block] findBTerm clk] getNet]
set apb_clock_net [[[block] findBTerm pclk] getNet]
set sram_gates {}
set apb_sram_gates {}
set sram_gate_names {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_gate_master} {
    continue
  }
  lappend sram_gate_names [$inst getName]
  set clock_input [$inst findITerm CLK]
  set clock_net [$clock_input getNet]
  if {$clock_net ne $core_clock_net && $clock_net ne $apb_clock_net} {
    continue
  }
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq ""} {
    error "SRAM clock gate [$inst getName] drives no macro"
  }
  $clock_input disconnect
  if {$clock_net eq $core_clock_net} {
    lappend sram_gates [list $inst $macro_pin]
  } else {
    lappend apb_sram_gates [list $inst $macro_pin]
  }
}
if {[llength $sram_gates] == 0} {
  error "no SRAM clock gate ($sram_gate_master) on clk"
}
puts "CTS [llength $sram_gate_names] SRAM clock gates found, [llength $sram_gates] taken off clk and [llength $apb_sram_gates] off pclk"

# Build the clk and pclk trees
# The tree is 11 to 13 levels deep behind 897 clock gates. With LVT buffers its latency was
# 363 to 386 ps, over the 380 ps limit, so it takes SLVT buffers (about 1,300 cells, 1.3 %
# of the cells against the 25 % cap). Clusters of 30 sinks within 60 um and repeaters at
# most 150 um apart gave 300 to 327 ps, where 20 sinks, 40 um and 80 um gave 335 to 363 ps.
# The skew bound leaves 20 ps of the 60 ps limit for the SRAM clock pins and for routing.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_buffer_distance 150
build_clock_tree $clock_max_skew \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -apply_ndr none
file mkdir [file join [stage_dir] reports]
report_cts -out_file [file join [stage_dir] reports cts_builder.rpt]

# Time the tree before the SRAMs join it
estimate_parasitics -placement
set flop_arrivals [lmap sink [clock_sinks clk] {get_property [lindex $sink 0] arrival_max_rise}]
set target_arrival [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
puts [format "CTS mean register clock arrival %.1f ps at SS" $target_arrival]

# Collect the nets of the ungated tree
# Each net keeps its driver's place and arrival. Only nets with the polarity of clk count,
# and nets behind the registers' clock gates never do. The delay of a leaf buffer, from its
# input to its registers, stands for the delay of an SRAM clock gate until that is measured.
proc tree_cell {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}
set branch_nets {}
set net_place [dict create]
set leaf_parents [dict create]
set leaf_delays {}
set queue [list [list $core_clock_net 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  set driver ""
  set reaches_register 0
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "OUTPUT"} {
      set driver $iterm
      continue
    }
    if {$io ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[tree_cell $master_name]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
      }
    } elseif {![string match ICG* $master_name] && [get_property [sta::find_pin [$iterm getName]] is_register_clock]} {
      set reaches_register 1
    }
  }
  if {$driver eq "" || $inverted} {
    continue
  }
  if {!$reaches_register} {
    lappend branch_nets $net
  }
  set driver_pin [sta::find_pin [$driver getName]]
  lassign [[$driver getInst] getLocation] x y
  dict set net_place $net [list [get_property $driver_pin arrival_max_rise] $x $y]
  if {$reaches_register} {
    dict set leaf_parents [$driver getInst] 1
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
        set input_pin [sta::find_pin [$iterm getName]]
      }
    }
    set register_arrivals {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
        lappend register_arrivals [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
      }
    }
    if {[llength $register_arrivals] > 0} {
      lappend leaf_delays [expr {[tcl::mathfunc::max {*}$register_arrivals] - [get_property $input_pin arrival_max_rise]}]
    }
  }
}
if {[llength $leaf_delays] == 0} {
  error "the clk tree has no ungated leaf"
}

# Keep the nets that drive leaf buffers
# An SRAM clock gate on such a net sits at a leaf's level and slows no register.
set tree_nets {}
foreach net $branch_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [dict exists $leaf_parents [$iterm getInst]]} {
      lappend tree_nets [list $net {*}[dict get $net_place $net]]
      break
    }
  }
}
set leaf_delay [expr {[tcl::mathop::+ {*}$leaf_delays] / [llength $leaf_delays]}]
puts [format "CTS %d nets above the leaves of the ungated clk tree, %d leaves, leaf delay %.1f ps" \
  [llength $tree_nets] [llength $leaf_delays] $leaf_delay]

# Hang each SRAM clock gate on the tree at its macro's pin edge
# The gate stands at the pin edge, so a long wire would carry only its input. The tree net is
# taken whose arrival, plus the gate's delay, comes nearest the mean register arrival. Each
# micron of the driver's distance beyond the reach counts as 1 ps of error. The gate's delay
# is first taken as a leaf's, then measured.
set sram_reach 25.0
proc best_tree_net {pin_x pin_y delay} {
  set best ""
  set best_cost 1e18
  foreach candidate $::tree_nets {
    lassign $candidate net arrival x y
    set length [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {abs($arrival + $delay - $::target_arrival) + max(0.0, $length - $::sram_reach)}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $length]
      set best_cost $cost
    }
  }
  return $best
}
set placed_gates {}
foreach entry $sram_gates {
  lassign $entry gate iterm
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign [best_tree_net $pin_x $pin_y $leaf_delay] input_net arrival length
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set gate_x [expr {[$box xMin] - [dbu 1.5]}]
  } else {
    set gate_x [expr {[$box xMax] + [dbu 0.5]}]
  }
  [$gate findITerm CLK] connect $input_net
  $gate setLocation [expr {int($gate_x)}] [expr {int($pin_y)}]
  $gate setPlacementStatus PLACED
  lappend placed_gates [list $gate $iterm $pin_x $pin_y]
}
# Hang the pclk gates on the pclk tree
# pclk has no skew or insertion limit, so each gate takes the tree net whose driver stands
# nearest its place at the macro's pin edge.
set apb_tree_nets {}
set queue [list $apb_clock_net]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    set inst [$iterm getInst]
    if {$io eq "OUTPUT"} {
      lappend apb_tree_nets [list $net {*}[$inst getLocation]]
    } elseif {$io eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
if {[llength $apb_sram_gates] > 0 && [llength $apb_tree_nets] == 0} {
  error "the pclk tree has no buffered net to hang the SRAM clock gates on"
}
foreach entry $apb_sram_gates {
  lassign $entry gate iterm
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set gate_x [expr {int([$box xMin] - [dbu 1.5])}]
  } else {
    set gate_x [expr {int([$box xMax] + [dbu 0.5])}]
  }
  set gate_y [expr {int($pin_y)}]
  set best ""
  set best_length 1e18
  foreach candidate $apb_tree_nets {
    lassign $candidate net x y
    set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  [$gate findITerm CLK] connect $best
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  puts [format "CTS %s: gate on %s, %.1f um away" [$iterm getName] [$best getName] [microns $best_length]]
}

puts "CTS [expr {[llength $placed_gates] + [llength $apb_sram_gates]}] SRAM clock gates placed at their pin edges"
detailed_placement
estimate_parasitics -placement

# Move each SRAM clock gate to the net that its measured delay calls for
set tapped 0
foreach entry $placed_gates {
  lassign $entry gate iterm pin_x pin_y
  set input [$gate findITerm CLK]
  set pin_arrival [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  set delay [expr {$pin_arrival - [get_property [sta::find_pin [$input getName]] arrival_max_rise]}]
  lassign [best_tree_net $pin_x $pin_y $delay] input_net arrival length
  if {$input_net ne [$input getNet]} {
    $input disconnect
    $input connect $input_net
  }
  incr tapped
  puts [format "CTS %s: %.1f ps, gate delay %.1f ps, then on %s, %.1f um away, %.1f ps expected" \
    [$iterm getName] $pin_arrival $delay [$input_net getName] $length [expr {$arrival + $delay}]]
}
puts "CTS $tapped SRAM clock gates tapped on the ungated clk tree"

# Hold the gates' size
# The x8 gate drives a 25 fF macro pin within 2 ps of a BUFx12f; repair may not resize it.
set_dont_touch [get_cells $sram_gate_names]

# Even out the tree with the SRAM pins on it
set balance_max_skew 40
balance_clock_tree $balance_max_skew
detailed_placement
global_connect

# Time with the tree
# The constraints are read again with propagated clocks, so the port budgets follow the tree.
set ::clock_tree_built 1
load_constraints
unset_dont_use $hold_cells
estimate_parasitics -placement
report_clock_tree cts_built clk
report_clock_tree cts_built pclk
report_stage cts_built
report_hold cts_built

# Repair setup at SS
set setup_margin 5
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
report_stage cts_setup

# Repair hold at FF
# Every fakeram input needs about 50 ps of hold. The margin covers the difference between
# placement estimates and extracted wires at FF.
set hold_margin 10
set hold_buffer_percent 20
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
global_connect

# Report the stage
estimate_parasitics -placement
report_clock_tree cts clk
report_clock_tree cts pclk
report_stage cts
report_hold cts

set def [save_stage]
draw_picture $def cts placement
