# Balance the routed clk tree at its branches
#
# The tree builder balances clk on placement estimates. Extracted, its branches move apart:
# in run r08 the sinks of one gated lane branch (6,373 registers) came 19 ps earlier than
# estimated, and small gated branches with few registers up to 20 ps later, so the skew at SS
# grew from 45 ps at the tree to 69.5 ps after routing. This step reads the extracted
# arrivals, picks the window of clock_skew_aim that holds the most sinks, and then
# - delays each branch whose sinks all come too early, by a buffer at the branch's input,
#   so that its earliest sink reaches the window and its latest stays inside it;
# - speeds up each branch whose sinks all come too late, by a larger driver where the driver
#   meets sinks, and else by hanging the driver on an earlier net nearby.
# The caller legalises the new and resized cells and routes their nets again.
#
# Arrivals are nominal (no derate), as in the clock report. A branch is a clock net below
# the root buffer: a register's own leaf net or any net above it.

# Cells that make up the tree
proc balance_tree_cell {master_name} {
  return [regexp {^(BUF|INV|HB|ICG)} $master_name]
}

# Arrival of every clk sink pin, by the timer's pin name
proc balance_arrivals {} {
  set arrivals [dict create]
  foreach sink [clock_sinks clk] {
    set pin [lindex $sink 0]
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

# The timer's name of a database pin
proc balance_pin_name {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq ""} {
    return ""
  }
  return [get_full_name $pin]
}

# Children of each tree net and the sink arrivals below it
proc balance_tree {arrivals} {
  set root [[[block] findBTerm clk] getNet]
  set ::balance_children [dict create]
  set ::balance_sinks [dict create]
  set ::balance_order {}
  set ::balance_gated [dict create $root 0]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend ::balance_order $net
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set name [balance_pin_name $iterm]
      if {[dict exists $arrivals $name]} {
        lappend sinks [dict get $arrivals $name]
        continue
      }
      set inst [$iterm getInst]
      if {![balance_tree_cell [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ni {A CLK}} {
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend children [$output getNet]
        lappend queue [$output getNet]
        # A net behind a clock gate, or behind a net that is, is gated.
        dict set ::balance_gated [$output getNet] [expr {[string match ICG* [[$inst getMaster] getName]] \
          || ([dict exists $::balance_gated $net] && [dict get $::balance_gated $net])}]
      }
    }
    dict set ::balance_children $net $children
    dict set ::balance_sinks $net $sinks
  }
  # Spans from the leaves up
  set ::balance_span [dict create]
  foreach net [lreverse $::balance_order] {
    set values [dict get $::balance_sinks $net]
    set low 1e9
    set high -1e9
    set count [llength $values]
    foreach value $values {
      set low [expr {min($low, $value)}]
      set high [expr {max($high, $value)}]
    }
    foreach child [dict get $::balance_children $net] {
      lassign [dict get $::balance_span $child] child_low child_high child_count
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
      incr count $child_count
    }
    dict set ::balance_span $net [list $low $high $count]
  }
  return $root
}

# The window of the given width that holds the most sinks
proc balance_window {arrivals width} {
  set values [lsort -real [dict values $arrivals]]
  set best_low [lindex $values 0]
  set best_count 0
  set last 0
  set count [llength $values]
  for {set first 0} {$first < $count} {incr first} {
    set low [lindex $values $first]
    while {$last < $count && [lindex $values $last] <= $low + $width} {
      incr last
    }
    if {$last - $first > $best_count} {
      set best_count [expr {$last - $first}]
      set best_low $low
    }
  }
  return [list $best_low [expr {$best_low + $width}] $best_count $count]
}

# A late branch is sped up at its own driver only where that driver meets sinks: a larger
# cell higher up slows its siblings' branches as much as it speeds this one.
proc balance_is_leaf {net} {
  return [expr {[llength [dict get $::balance_sinks $net]] > 0}]
}

# A branch of buffers alone, each of which drives sinks (a child without sinks is passed by)
proc balance_feeds_leaves {net} {
  if {[balance_is_leaf $net]} {
    return 0
  }
  foreach child [dict get $::balance_children $net] {
    if {[lindex [dict get $::balance_span $child] 2] > 0 && ![balance_is_leaf $child]} {
      return 0
    }
  }
  return 1
}

# Span of all clk sinks now
proc balance_span_all {} {
  set values [dict values [balance_arrivals]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Branches to delay or to speed up, highest first
proc balance_pick {net low high} {
  set early {}
  set late {}
  foreach child [dict get $::balance_children $net] {
    lassign [dict get $::balance_span $child] child_low child_high child_count
    if {$child_count == 0} {
      continue
    }
    if {$child_low < $low && $child_high + ($low - $child_low) <= $high} {
      lappend early $child
    } elseif {$child_high > $high && $child_low - ($child_high - $high) >= $low && [balance_is_leaf $child]} {
      lappend late $child
    } elseif {$child_high > $high && $child_low - ($child_high - $high) >= $low && ![dict get $::balance_gated $net]
              && [balance_feeds_leaves $child]} {
      # A late branch whose buffers all drive sinks: the tree builder put a second leaf level
      # there (run r19 had 11 leaf buffers behind one leaf buffer, all 15 to 30 ps late).
      # Sizing the leaves can't mend their late input, so the branch's driver moves to an
      # earlier net of the ungated tree, which needs the branch's own net to be ungated. Higher
      # branches are split into their children, which move more freely.
      lappend late $child
    } else {
      lassign [balance_pick $child $low $high] child_early child_late
      lappend early {*}$child_early
      lappend late {*}$child_late
    }
  }
  return [list $early $late]
}

# Arrival span of a net's sinks now, with the present parasitics
proc balance_span_now {net} {
  set low 1e9
  set high -1e9
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[balance_tree_cell $master_name] && [[$iterm getMTerm] getName] in {A CLK}} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "" || ![get_property $pin is_register_clock] && ![[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
      }
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

# Delay one branch: a buffer after its driver, of the fastest kind that brings the
# earliest sink into the window without taking the latest out of it
proc balance_delay {net low high number} {
  set before [balance_span_now $net]
  set buffer [insert_buffer -buffer_cell [lindex $::balance_delay_cells 0] -net [sta::find_net [$net getName]] \
    -buffer_name clk_balance_$number -net_name clk_balance_net_$number]
  set inst [[block] findInst [get_full_name $buffer]]
  if {$inst eq "NULL"} {
    set inst [[block] findInst clk_balance_$number]
  }
  set chosen ""
  foreach cell $::balance_delay_cells {
    $inst swapMaster [find_master $cell]
    lassign [balance_span_now $net] new_low new_high
    set chosen $cell
    if {$new_low >= $low} {
      break
    }
  }
  if {$new_high > $high} {
    # The slowest kind went past the window: step back to the one before it.
    set index [lsearch $::balance_delay_cells $chosen]
    if {$index > 0} {
      set chosen [lindex $::balance_delay_cells [expr {$index - 1}]]
      $inst swapMaster [find_master $chosen]
      lassign [balance_span_now $net] new_low new_high
    }
  }
  puts [format "BALANCE delay %s by %s: %.1f to %.1f ps, then %.1f to %.1f ps" [$net getName] $chosen \
    {*}$before $new_low $new_high]
}

# Speed up one branch: its driver one size up, while that helps
proc balance_speed {net high} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return
  }
  set before [balance_span_now $net]
  set master_name [[$driver getMaster] getName]
  # An SRAM clock gate keeps its size; it can only hang on another net. So does the driver of a
  # branch of buffers alone: a larger one would slow its siblings as much as it speeds it.
  if {$master_name eq $::balance_sram_gate || ![balance_is_leaf $net]} {
    balance_rehang $driver $net $high
    return
  }
  # The SLVT twin of an RVT or LVT driver first: same size, faster.
  set twin [regsub {_ASAP7_75t_[RL]$} $master_name _ASAP7_75t_SL]
  if {$twin ne $master_name && [[ord::get_db] findMaster $twin] ne "NULL"} {
    $driver swapMaster [find_master $twin]
    lassign [balance_span_now $net] new_low new_high
    if {$new_high >= [lindex $before 1]} {
      $driver swapMaster [find_master $master_name]
    } else {
      puts [format "BALANCE speed %s, %s to %s: %.1f to %.1f ps, then %.1f to %.1f ps" [$net getName] \
        $master_name $twin {*}$before $new_low $new_high]
      if {$new_high <= $high} {
        return
      }
      set before [list $new_low $new_high]
      set master_name $twin
    }
  }
  foreach {family sizes} $::balance_sizes {
    set index [lsearch -exact $sizes $master_name]
    if {$index < 0} {
      continue
    }
    set best_high [lindex $before 1]
    foreach larger [lrange $sizes [expr {$index + 1}] end] {
      set current [[$driver getMaster] getName]
      $driver swapMaster [find_master $larger]
      lassign [balance_span_now $net] new_low new_high
      if {$new_high >= $best_high} {
        $driver swapMaster [find_master $current]
        break
      }
      set best_high $new_high
      if {$new_high <= $high} {
        break
      }
    }
    lassign [balance_span_now $net] new_low new_high
    puts [format "BALANCE speed %s, %s to %s: %.1f to %.1f ps, then %.1f to %.1f ps" [$net getName] \
      $master_name [[$driver getMaster] getName] {*}$before $new_low $new_high]
    return
  }
}

# Hang a late SRAM clock gate, or the buffer that drives a late branch, on another net of the
# ungated tree
# Each net whose driver stands within balance_reach of the cell is tried, except the nets
# below the cell, which would close a loop; the one that brings the branch's latest sink
# nearest the middle of the window is kept, among those by which the whole tree's span does
# not grow.
proc balance_below {net} {
  set below [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach child [dict get $::balance_children $current] {
      dict set below $child 1
      lappend queue $child
    }
  }
  return $below
}

proc balance_rehang {driver net high} {
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [$driver findITerm A]
  }
  set input_net [$input getNet]
  set below [balance_below $net]
  lassign [$driver getLocation] x y
  set middle [expr {0.5 * ($::balance_low + $high)}]
  lassign [balance_span_now $net] before_low before_high
  set all_before [balance_span_all]
  set best $input_net
  set best_cost [expr {abs($before_high - $middle)}]
  foreach candidate $::balance_ungated {
    if {$candidate eq $input_net || [dict exists $below $candidate]} {
      continue
    }
    set candidate_driver ""
    foreach iterm [$candidate getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set candidate_driver [$iterm getInst]
      }
    }
    if {$candidate_driver eq ""} {
      continue
    }
    lassign [$candidate_driver getLocation] cx cy
    if {[microns [expr {abs($cx - $x) + abs($cy - $y)}]] > $::balance_reach} {
      continue
    }
    $input disconnect
    $input connect $candidate
    lassign [balance_span_now $net] new_low new_high
    set cost [expr {abs($new_high - $middle)}]
    if {$cost >= $best_cost} {
      continue
    }
    # A net that the whole tree's span refuses gives way to the next best one.
    lassign [balance_span_all] all_low all_high
    if {$all_high > [lindex $all_before 1] + $::balance_span_slack
        || $all_low < min($::balance_low, [lindex $all_before 0])} {
      continue
    }
    set best $candidate
    set best_cost $cost
  }
  $input disconnect
  $input connect $best
  lassign [balance_span_now $net] new_low new_high
  if {$best ne $input_net} {
    lappend ::balance_touched $input_net $best
    puts [format "BALANCE move %s from %s to %s: %.1f ps, then %.1f ps" [$driver getName] \
      [$input_net getName] [$best getName] $before_high $new_high]
  } else {
    puts [format "BALANCE keep %s on %s: no net within %.0f um brings %.1f ps nearer %.1f ps without the tree's span growing" \
      [$driver getName] [$input_net getName] $::balance_reach $before_high $middle]
  }
}

proc balance_later {a b} {
  set high_a [lindex [dict get $::balance_span $a] 1]
  set high_b [lindex [dict get $::balance_span $b] 1]
  return [expr {$high_a > $high_b ? -1 : ($high_a < $high_b ? 1 : 0)}]
}

# Nominal skew of clk now
proc balance_skew {} {
  unset_timing_derate
  lassign [balance_span_all] low high
  load_constraints
  return [expr {$high - $low}]
}

# One round; returns the number of branches changed
# Derates are off for the round, and the constraints are read again at its end.
proc balance_clock {width} {
  balance_masters
  set ::balance_touched {}
  # The SRAM clock gates are held against repair; this step moves them but never resizes them.
  set sram_gates [lmap inst [[block] getInsts] {
    expr {[[$inst getMaster] getName] eq $::balance_sram_gate ? $inst : [continue]}
  }]
  foreach gate $sram_gates {
    $gate setDoNotTouch 0
  }
  unset_timing_derate
  set arrivals [balance_arrivals]
  set root [balance_tree $arrivals]
  lassign [balance_window $arrivals $width] low high inside total
  puts [format "BALANCE window %.1f to %.1f ps holds %d of %d clk sinks" $low $high $inside $total]
  set ::balance_low $low
  # Nets of the ungated tree that drive buffers: places to hang an SRAM clock gate
  set ::balance_ungated {}
  foreach net $::balance_order {
    if {[llength [dict get $::balance_children $net]] == 0} {
      continue
    }
    if {![dict get $::balance_gated $net] && $net ne $root} {
      lappend ::balance_ungated $net
    }
  }
  # The port's net and the root buffer's net stay as built.
  set top {}
  foreach child [dict get $::balance_children $root] {
    lappend top {*}[dict get $::balance_children $child]
  }
  set early {}
  set late {}
  foreach net $top {
    lassign [dict get $::balance_span $net] net_low net_high
    if {$net_low < $low && $net_high + ($low - $net_low) <= $high} {
      lappend early $net
    } elseif {$net_high > $high && $net_low - ($net_high - $high) >= $low && [balance_is_leaf $net]} {
      lappend late $net
    } else {
      lassign [balance_pick $net $low $high] net_early net_late
      lappend early {*}$net_early
      lappend late {*}$net_late
    }
  }
  puts "BALANCE [llength $early] early and [llength $late] late branches"
  # Branches mend a tree whose sinks mostly share one window; a tree that is off as a whole
  # needs a new trunk, not this step.
  if {$inside < $::balance_least_share * $total} {
    puts [format "BALANCE left out: the window holds %.1f %% of the sinks, under %.0f %%" \
      [expr {100.0 * $inside / $total}] [expr {100.0 * $::balance_least_share}]]
    foreach gate $sram_gates {
      $gate setDoNotTouch 1
    }
    load_constraints
    return 0
  }
  # The latest branches first, up to a number that keeps the step to minutes.
  set late [lrange [lsort -command balance_later $late] 0 [expr {$::balance_most_late - 1}]]
  set number [llength [lsearch -all -inline [lmap inst [[block] getInsts] {$inst getName}] clk_balance_*]]
  foreach net $early {
    balance_delay $net $low $high $number
    incr number
  }
  foreach net $late {
    balance_speed $net $high
  }
  foreach gate $sram_gates {
    $gate setDoNotTouch 1
  }
  load_constraints
  return [expr {[llength $early] + [llength $late]}]
}

# Least share of sinks in the window for the step to act, and most late branches a round
set balance_least_share 0.95
set balance_most_late 200

# Growth of the whole tree's latest arrival that a move may cause, in ps. The load that a
# moved branch adds high up shifts every sink a little: in run r19 a move that brought a
# branch of 190 sinks from 360.3 into the window at 341.1 ps made the latest sink elsewhere
# 0.2 ps later, and a bound of 0 refused it.
set balance_span_slack 1.0

# Largest distance from a cell that the step moves to the driver of a net it may hang on, in um
set balance_reach 60.0
set balance_sram_gate ICGx8DC_ASAP7_75t_SL

# Delay cells, fastest first; sizes of each family, smallest first
# Only masters that the kit has are kept, once the libraries are read (balance_clock).
proc balance_existing {names} {
  return [lmap name $names {expr {[[ord::get_db] findMaster $name] eq "NULL" ? [continue] : $name}}]
}
set balance_delay_list {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set balance_size_lists {
  buffer {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  gate {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
  gate_rvt {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  gate_lvt {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}
proc balance_masters {} {
  set ::balance_delay_cells [balance_existing $::balance_delay_list]
  set ::balance_sizes {}
  foreach {family names} $::balance_size_lists {
    lappend ::balance_sizes $family [balance_existing $names]
  }
  if {[llength $::balance_delay_cells] == 0} {
    error "no delay cell of the clock balance is in the libraries"
  }
}
