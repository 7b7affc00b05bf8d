# Floorplan facts of a layout

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set block [read_layout [check_env LAYOUT]]
set report_path [check_env REPORT]

proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" [to_microns $::block [$box xMin]] [to_microns $::block [$box yMin]] \
    [to_microns $::block [$box xMax]] [to_microns $::block [$box yMax]]]
}

# Port that a clock net traces back to, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1} {
      return none
    }
    set net [[lindex $inputs 0] getNet]
  }
  return none
}

# Scan inputs and the output port that a net reaches through buffers and inverters
# Repair puts both on the stitched nets.
proc scan_successors {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

set stream [open $report_path w]
puts $stream "FLOORPLAN layout [check_env LAYOUT]"
puts $stream "DIE [box_text [$block getDieArea]]"
puts $stream "CORE [box_text [$block getCoreArea]]"

# Macros with the box of their signal pins, then cells and rows
# A scan flop whose CLK is tie-driven gets a TIED line with whether its SI is tie-driven too;
# the check leaves out those named spare_* (unused spares) and fails the others.
set scan_flops 0
set tied_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
    if {[tie_driven [$inst findITerm CLK]]} {
      lappend tied_flops [list [$inst getName] [expr {[tie_driven [$inst findITerm SI]] ? "si_tied" : "si_free"}]]
    }
  }
  # An unplaced cell has no box. Sign-off's placement check fails it, and a missing macro
  # fails the floorplan check.
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set kind [instance_kind $master]
  if {$kind eq "macro"} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        lappend pins [$iterm getBBox]
      }
    }
    if {[llength $pins] == 0} {
      error "macro [$inst getName] has no signal pin"
    }
    set x0 [tcl::mathfunc::min {*}[lmap box $pins {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $pins {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $pins {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $pins {$box yMax}]]
    set pin_box [format "%.3f %.3f %.3f %.3f" [to_microns $block $x0] [to_microns $block $y0] \
      [to_microns $block $x1] [to_microns $block $y1]]
    puts $stream "MACRO [$inst getName] [$master getName] [$inst getOrient] [box_text [$inst getBBox]] $pin_box"
  } elseif {$kind ne "filler"} {
    puts $stream "CELL [$inst getName] [box_text [$inst getBBox]]"
  }
}
foreach row [$block getRows] {
  puts $stream "ROW [$row getName] [box_text [$row getBBox]]"
}

# Ports with their first pin's layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set layer none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  puts $stream "PORT [$bterm getName] $layer [box_text [$bterm getBBox]]"
}

# Trace every scan chain from its input port
set seen [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end broken
  while {1} {
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      set end [expr {[llength $found] == 0 ? "open" : "fork"}]
      break
    }
    lassign [lindex $found 0] what target
    if {$what eq "port"} {
      set end $target
      break
    }
    if {[dict exists $seen [$target getName]]} {
      set end loop
      break
    }
    dict set seen [$target getName] 1
    incr length
    lappend domains [clock_port [[$target findITerm CLK] getNet]]
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end open
      break
    }
  }
  puts $stream "CHAIN $name $end $length [join [lsort -unique $domains] ,]"
}
foreach flop $tied_flops {
  puts $stream "TIED [join $flop]"
}
puts $stream "END scan_flops $scan_flops"
close $stream
puts "floorplan_read: wrote $report_path"
