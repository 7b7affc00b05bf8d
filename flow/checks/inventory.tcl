# Layout inventory

source [file join [file dirname [file normalize [info script]]] read_layout.tcl]
set layout [check_env LAYOUT]
set report_path [check_env REPORT]
set block [read_layout $layout]

# Hold repair names its buffers hold1, hold2 and so on
set hold_pattern {^hold[0-9]+$}

proc is_hold {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Macro masters that a run of hold buffers feeds
proc masters_fed {net} {
  set masters {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lappend masters [[$inst getMaster] getName]
        } elseif {[is_hold $inst]} {
          set output [output_net $inst]
          if {$output ne ""} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $masters]
}

# Macro master that drives a run of hold buffers
proc master_feeding {net} {
  for {set depth 0} {$depth < 64 && $net ne ""} {incr depth} {
    set driver [$net getFirstDriverTerm]
    if {$driver eq "NULL" || $driver eq "" || [$driver getObjectType] ne "dbITermObj"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [[$inst getMaster] getName]
    }
    if {![is_hold $inst]} {
      return ""
    }
    set net [input_net $inst]
  }
  return ""
}

# Class of a hold buffer: the macro master on its path, else flops
# A buffer between two macros counts for the one that it feeds.
proc hold_class {inst} {
  set output [output_net $inst]
  set fed [expr {$output eq "" ? {} : [masters_fed $output]}]
  if {[llength $fed] > 0} {
    return "to_[lindex $fed 0]"
  }
  set input [input_net $inst]
  set source [expr {$input eq "" ? "" : [master_feeding $input]}]
  if {$source ne ""} {
    return "from_$source"
  }
  return flops
}

# Outline
file mkdir [file dirname $report_path]
set report [open $report_path w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $report "INVENTORY layout $layout"
puts $report [format "DIE %.3f %.3f %.3f %.3f" [to_microns $block [$die xMin]] [to_microns $block [$die yMin]] \
  [to_microns $block [$die xMax]] [to_microns $block [$die yMax]]]
puts $report [format "CORE %.3f %.3f %.3f %.3f" [to_microns $block [$core xMin]] [to_microns $block [$core yMin]] \
  [to_microns $block [$core xMax]] [to_microns $block [$core yMax]]]

# Count instances by kind and threshold
set counts [dict create]
set areas [dict create]
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $block $master]
  set kind [instance_kind $master]
  dict incr counts $kind
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  if {$kind ne "standard"} {
    continue
  }
  set vt [threshold_of [$master getName]]
  set key "vt_[expr {$vt eq "" ? "none" : $vt}]"
  dict incr counts $key
  dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]
  if {[is_hold $inst]} {
    lappend holds [list [$inst getName] [$master getName] $area [hold_class $inst]]
  }
}
foreach kind {standard macro tap filler} {
  set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
  set area [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
  puts $report [format "KIND %s %d %.3f" $kind $count $area]
}
foreach vt {R L SL none} {
  set key "vt_$vt"
  set count [expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}]
  set area [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
  puts $report [format "VT %s %d %.3f" $vt $count $area]
}

# Hold buffers
foreach hold $holds {
  lassign $hold name master area class
  puts $report [format "HOLD %s %s %.4f %s" $name $master $area $class]
}
puts $report "END [llength $holds] hold buffers"
close $report
puts "inventory: [dict get $counts standard] standard cells, [llength $holds] hold buffers, written to $report_path"
