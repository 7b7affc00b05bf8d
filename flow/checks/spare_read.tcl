# Spare cells of a layout, for flow/checks/spare_check.py
#
# LAYOUT is the database, REPORT the text it writes. Lines:
#   core X0 Y0 X1 Y1
#   halo H
#   macro NAME X0 Y0 X1 Y1 PINSIDE
#   channel X0 Y0 X1 Y1             from the spare plan of flow/spares.tcl
#   spare NAME MASTER X0 Y0 X1 Y1
#   input SPARE PIN NET DRIVER      DRIVER is the driving cell's master, "port" or "none"
#   output SPARE PIN NET LOADS      LOADS counts the net's other input pins and ports
#   cell X Y                        centre of every other standard cell
# Physical cells (taps, fill) are no standard cells here. Distances are in um.

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]
source [file join $project_root flow checks read_layout.tcl]
source [file join $project_root flow spares.tcl]

set block [read_layout [stage_env LAYOUT]]
set stream [open [stage_env REPORT] w]
set core [$block getCoreArea]
puts $stream [format "core %.4f %.4f %.4f %.4f" [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
puts $stream [format "halo %.4f" $macro_halo]

proc box_text {box} {
  return [format "%.4f %.4f %.4f %.4f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# The net's driver: a cell's master, an input port, or none
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return none
}

set spares 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $stream "macro [$inst getName] [box_text [$inst getBBox]] [spare_pin_side $inst]"
    continue
  }
  # Tie cells are CORE_TIEHIGH and CORE_TIELOW; taps, fill and end caps are no standard cells
  if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    continue
  }
  if {![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    puts $stream [format "cell %.3f %.3f" [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr cells
    continue
  }
  incr spares
  puts $stream "spare [$inst getName] [$master getName] [box_text [$inst getBBox]]"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $stream "input [$inst getName] [[$iterm getMTerm] getName] - none"
      } else {
        puts $stream "input [$inst getName] [[$iterm getMTerm] getName] [$net getName] [driver_of $net]"
      }
    } elseif {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts $stream "output [$inst getName] [[$iterm getMTerm] getName] - 0"
      } else {
        set loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          if {$other ne $iterm && [$other isInputSignal]} {
            incr loads
          }
        }
        puts $stream "output [$inst getName] [[$iterm getMTerm] getName] [$net getName] $loads"
      }
    }
  }
}
foreach channel [spare_channels] {
  puts $stream "channel [format {%.4f %.4f %.4f %.4f} {*}$channel]"
}
close $stream
puts "spare read: $spares spares, $cells other standard cells"
