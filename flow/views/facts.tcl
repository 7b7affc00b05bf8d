# Reference facts of the final layout, for the view checks

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set layout [check_input [check_env LAYOUT]]
set output [check_env FACTS]

read_kit_lefs
read_def $layout
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  check_fail "facts: $layout holds no instance"
}

# One fact a line, fields apart by single spaces; names hold no space
set facts {}
proc fact {args} {
  lappend ::facts [join $args " "]
}

set die [$block getDieArea]
fact DIE [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]

# Ports, the instance pins on their nets, and their shapes
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set connections [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  fact PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType] $connections
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      fact SHAPE [$bterm getName] [[$box getTechLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
  }
}

# Macros where they stand, and every master in use with its kind
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr counts [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    fact MACRO [$inst getName] [$master getName] [$inst getOrient] \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }
}
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  fact MASTER $name [master_kind $master] $count [um [$master getWidth]] [um [$master getHeight]]
}

file mkdir [file dirname $output]
set stream [open $output w]
puts $stream [join $facts \n]
close $stream
puts "facts: [llength [$block getBTerms]] ports, [llength [$block getInsts]] instances of [dict size $counts] masters, wrote $output"
