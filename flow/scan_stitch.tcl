# Scan stitching

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The port that a clock pin traces back to, through buffers and clock gates
proc clock_domain {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [net_of [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set net [net_of [lindex $inputs 0]]
    }
    if {$net eq ""} {
      return ""
    }
  }
  return ""
}

# Where a data pin's value comes from, through single-input cells
proc data_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [net_of [lindex $inputs 0]] eq ""} {
      return {}
    }
    set net [net_of [lindex $inputs 0]]
  }
  return {}
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Sort flops of the domain
set flops [dict create]
set domain_of [dict create]
set unclocked {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_net [net_of [$inst findITerm CLK]]
  set domain [expr {$clock_net eq "" ? "" : [clock_domain $clock_net]}]
  if {$domain eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  dict lappend flops $domain $inst
  dict set domain_of $inst $domain
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops trace to no clock port, such as [lrange $unclocked 0 4]"
}

# First stages of synchronisers may not end a chain
# A first stage samples an asynchronous pin or a flop of another domain; the
# name pattern catches those behind other logic.
set first_stages [dict create]
dict for {domain members} $flops {
  foreach inst $members {
    set data [net_of [$inst findITerm D]]
    set source [expr {$data eq "" ? {} : [data_source $data]}]
    set first [string match $scan_sync_first_stage [$inst getName]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $scan_async_ports} {
      set first 1
    }
    if {[lindex $source 0] eq "flop" && [dict get $domain_of [lindex $source 1]] ne $domain} {
      set first 1
    }
    if {$first} {
      dict set first_stages $inst 1
    }
  }
}
puts "SCAN [dict size $first_stages] synchroniser first stages"

# Share the scan ports between domains by flop count, at least one each
set scan_in_ports [lsort -dictionary [lmap bterm [[block] getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set scan_out_ports [lsort -dictionary [lmap bterm [[block] getBTerms] {
  expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set port_count [llength $scan_in_ports]
set domains [lsort [dict keys $flops]]
if {[llength $domains] > $port_count} {
  error "[llength $domains] clock domains for $port_count scan ports"
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}
set chain_counts [dict create]
set given 0
foreach domain $domains {
  set share [expr {max(1, int(floor(double($port_count) * [llength [dict get $flops $domain]] / $total)))}]
  dict set chain_counts $domain $share
  incr given $share
}
while {$given < $port_count} {
  set best ""
  foreach domain $domains {
    set load [expr {double([llength [dict get $flops $domain]]) / [dict get $chain_counts $domain]}]
    if {$best eq "" || $load > $best_load} {
      set best $domain
      set best_load $load
    }
  }
  dict incr chain_counts $best
  incr given
}

# Order one slice: up its west half, back down its east half
proc snake {members band} {
  set xs [lsort -real [lmap inst $members {lindex [location $inst] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $members {
    lassign [location $inst] x y
    set row [expr {int(floor($y / $band))}]
    if {$x < $middle} {
      set key [expr {$row % 2 ? -$x : $x}]
      lappend west [list $row $key $inst]
    } else {
      set key [expr {$row % 2 ? $x : -$x}]
      lappend east [list [expr {-$row}] $key $inst]
    }
  }
  set order {}
  foreach entry [lsort -command compare_rows $west] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -command compare_rows $east] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc compare_rows {a b} {
  set row [expr {[lindex $a 0] - [lindex $b 0]}]
  if {$row != 0} {
    return $row
  }
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

# Cut each domain into slices from west to east, one chain a slice
set chains {}
foreach domain $domains {
  set members [lsort -real -index 1 [lmap inst [dict get $flops $domain] {list $inst [lindex [location $inst] 0]}]]
  set count [dict get $chain_counts $domain]
  set size [expr {double([llength $members]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {int(round($chain * $size))}]
    set last [expr {int(round(($chain + 1) * $size)) - 1}]
    set slice [lmap entry [lrange $members $first $last] {lindex $entry 0}]
    set order [snake $slice $scan_band]
    # Move a synchroniser's first stage off the end of the chain
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [dict exists $first_stages [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] [expr {$end - 1}] [lindex $order end]]
      incr end -1
    }
    if {[dict exists $first_stages [lindex $order end]]} {
      error "chain of $domain ends on a synchroniser's first stage"
    }
    set centre [expr {0.5 * ([lindex [location [lindex $order 0]] 0] + [lindex [location [lindex $order end]] 0])}]
    lappend chains [list $centre $domain $order]
  }
}

# Hand the port pairs out
# The APB domain's one chain takes scan_in[0] and scan_out[0], which the constraints time
# against pclk; the core chains take the other pairs from west to east.
if {![dict exists $chain_counts pclk] || [dict get $chain_counts pclk] != 1} {
  error "the pclk domain must have exactly one scan chain, for scan_in\[0\] and scan_out\[0\]"
}
set port_pairs [lmap scan_in $scan_in_ports scan_out $scan_out_ports {
  set box [[[block] findBTerm $scan_in] getBBox]
  list [microns [$box xMin]] $scan_in $scan_out
}]
set apb_pair [lsearch -inline -exact -index 1 $port_pairs {scan_in[0]}]
if {$apb_pair eq "" || [lindex $apb_pair 2] ne {scan_out[0]}} {
  error "no scan_in\[0\] and scan_out\[0\] pair for the pclk chain"
}
set core_pairs [lsort -real -index 0 [lsearch -all -inline -not -index 1 -exact $port_pairs {scan_in[0]}]]
set port_pairs [linsert $core_pairs 0 $apb_pair]
set apb_chains [lsort -real -index 0 [lsearch -all -inline -index 1 -exact $chains pclk]]
set core_chains [lsort -real -index 0 [lsearch -all -inline -not -index 1 -exact $chains pclk]]
set chains [concat $apb_chains $core_chains]

# Drop the tie cells that held the scan outputs low
proc release_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {$net ne "" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [net_of $iterm] ne "" ? [net_of $iterm] : [continue]}
    }]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
    if {$net ne "" && [llength [$net getITerms]] > 0} {
      break
    }
    if {$net ne "" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      set net ""
    }
  }
}

# Connect the chains
set chain_file [open [file join [stage_dir] reports scan_chains.txt] w]
set scan_length 0.0
foreach chain $chains pair $port_pairs {
  lassign $chain centre domain order
  lassign $pair port_x scan_in scan_out
  set in_bterm [[block] findBTerm $scan_in]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create [block] $scan_in]
    $in_bterm connect $previous
  }
  set previous_location [list $port_x 0.0]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set here [location $inst]
    set scan_length [expr {$scan_length + abs([lindex $here 0] - [lindex $previous_location 0]) \
      + abs([lindex $here 1] - [lindex $previous_location 1])}]
    set previous_location $here
    set output [$inst findITerm QN]
    set previous [net_of $output]
    if {$previous eq ""} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }
  set out_bterm [[block] findBTerm $scan_out]
  release_output $out_bterm
  $out_bterm connect $previous
  puts $chain_file "chain $scan_in $scan_out $domain [llength $order]"
  foreach inst $order {
    puts $chain_file "  [$inst getName]"
  }
  puts [format "SCAN %-12s %-13s %-5s %5d flops, first at (%.0f, %.0f), last at (%.0f, %.0f)" \
    $scan_in $scan_out $domain [llength $order] {*}[location [lindex $order 0]] {*}[location [lindex $order end]]]
}
close $chain_file
puts [format "SCAN %d chains, %.0f um of scan wire by Manhattan distance" [llength $chains] $scan_length]

# Trace each chain from its input port to its output port
# Buffers that repair puts on a chain are passed through; a fork onto two
# scan inputs or a change of domain is an error.
proc chain_successors {net scan_out} {
  set flops {}
  set reached_port 0
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $scan_out} {
          set reached_port 1
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set output [net_of [$inst findITerm Y]]
          if {$output ne ""} {
            lappend following $output
          }
        }
      }
    }
    set frontier $following
  }
  return [list $reached_port $flops]
}

proc trace_chains {port_pairs expected} {
  foreach pair $port_pairs expected_length $expected {
    lassign $pair port_x scan_in scan_out
    set net [[[block] findBTerm $scan_in] getNet]
    set length 0
    set domain ""
    set last ""
    while {1} {
      lassign [chain_successors $net $scan_out] reached_port flops
      if {[llength $flops] == 0 && $reached_port} {
        break
      }
      if {[llength $flops] != 1} {
        error "chain $scan_in reaches [llength $flops] scan inputs after $length flops"
      }
      set inst [lindex $flops 0]
      set here [clock_domain [net_of [$inst findITerm CLK]]]
      if {$domain ne "" && $here ne $domain} {
        error "chain $scan_in crosses from $domain to $here at [$inst getName]"
      }
      set domain $here
      set last $inst
      incr length
      set net [net_of [$inst findITerm QN]]
    }
    if {$length != $expected_length} {
      error "chain $scan_in has $length flops, $expected_length stitched"
    }
    if {[dict exists $::first_stages $last] || [string match $::scan_sync_first_stage [$last getName]]} {
      error "chain $scan_in ends on a synchroniser's first stage"
    }
    puts "SCAN traced $scan_in to $scan_out: $length flops of $domain"
  }
}
set chain_lengths [lmap chain $chains {llength [lindex $chain 2]}]
trace_chains $port_pairs $chain_lengths

# Scan enable tree
# Every scan enable pin, clock gates included, goes to a leaf by location. The
# leaves follow a snake over the core, so a run of them is a compact group.
set scan_enable_net [[[block] findBTerm scan_en] getNet]
set buffer_master [find_master $scan_buffer]
set sinks [lmap iterm [$scan_enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach chain $chains {
  foreach inst [lindex $chain 2] {
    lappend sinks [$inst findITerm SE]
  }
}

# A net that buffers and an even number of inverters lead back to scan_en
# The depth bound only stops a loop: the timing-driven placement's repair has built scan_en
# trees 17 cells deep, so the bound lies well beyond that.
proc reaches_scan_enable {net scan_enable_net} {
  set path {}
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    lappend path [$net getName]
    if {[$net getName] eq [$scan_enable_net getName]} {
      return [expr {$inversions % 2 == 0}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Clock gates that synthesis inferred
# Their test enable is tied low, so in shift their flops would get no clock. Each
# goes to scan enable, and a tie cell left with no load goes away.
set ties {}
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq "NULL" || $net eq $scan_enable_net} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [reaches_scan_enable $net $scan_enable_net]} {
    continue
  }
  if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    set what [expr {$driver eq "NULL" ? "no driver" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    error "scan: clock gate [$inst getName] has test enable on [$net getName] from $what, neither scan_en nor a tie cell"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable_net
  lappend sinks $test_enable
  lappend ties [$driver getInst]
  incr gates
}
set removed 0
foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {$loads + [llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $tie
    incr removed
  }
}
puts "SCAN $gates inferred clock gates moved to scan_en, $removed tie cells removed"
set sinks [lsort -unique $sinks]

proc snake_order {iterms band} {
  set keyed {}
  foreach iterm $iterms {
    lassign [location [$iterm getInst]] x y
    set row [expr {int(floor($y / $band))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $iterm]
  }
  return [lmap entry [lsort -command compare_rows $keyed] {lindex $entry 2}]
}

proc add_buffer {name driver_net sinks} {
  set xs 0.0
  set ys 0.0
  foreach sink $sinks {
    lassign [location [$sink getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  # The instance and its output net need distinct names in a Verilog netlist.
  set buffer [odb::dbInst_create [block] $::buffer_master ${name}_buffer]
  set net [odb::dbNet_create [block] $name]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  foreach sink $sinks {
    $sink disconnect
    $sink connect $net
  }
  $buffer setLocation [dbu [expr {$xs / [llength $sinks]}]] [dbu [expr {$ys / [llength $sinks]}]]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set core_height [microns [[[block] getCoreArea] dy]]
set level 0
set fanouts [list $scan_leaf_fanout $scan_branch_fanout]
while {[llength $sinks] > 1} {
  set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
  set band [expr {$core_height / max(1, int(ceil(sqrt(double([llength $sinks]) / $fanout))))}]
  set drivers {}
  set ordered [snake_order $sinks $band]
  for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
    lappend drivers [add_buffer "scan_enable_${level}_[llength $drivers]" $scan_enable_net \
      [lrange $ordered $start [expr {$start + $fanout - 1}]]]
  }
  puts "SCAN scan_en level $level: [llength $drivers] buffers for [llength $sinks] pins"
  set sinks $drivers
  incr level
}
