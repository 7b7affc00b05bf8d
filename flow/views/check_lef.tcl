# Read back the abstract

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set lef [check_input [check_env VIEW]]
set facts [read_facts [check_env FACTS]]

read_kit_lefs
if {[catch {read_lef $lef} error]} {
  check_fail "lef: $lef does not read: $error"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
  check_fail "lef: $lef has no macro $design"
}

# Outline and class
lassign [dict get $facts die] die_x0 die_y0 die_x1 die_y1
set width [um [$master getWidth]]
set height [um [$master getHeight]]
if {![near $width [expr {$die_x1 - $die_x0}]] || ![near $height [expr {$die_y1 - $die_y0}]]} {
  problem "size $width x $height against the die [dict get $facts die]"
}
if {[$master getType] ne "BLOCK"} {
  problem "class [$master getType], not BLOCK"
}

# Edge of a box, or none
proc edge_of {x0 y0 x1 y1} {
  global width height
  if {[near $x0 0]} { return west }
  if {[near $x1 $width]} { return east }
  if {[near $y0 0]} { return south }
  if {[near $y1 $height]} { return north }
  return none
}

# Every port of the layout is a pin with its direction, layer and place
set ports [dict get $facts ports]
set layout_shapes [dict get $facts shapes]
set seen {}
set edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  dict set seen $name 1
  if {![dict exists $ports $name]} {
    problem "pin $name is no port of the layout"
    continue
  }
  lassign [dict get $ports $name] direction use
  if {[$mterm getIoType] ne $direction || [$mterm getSigType] ne $use} {
    problem "pin $name is [$mterm getIoType] [$mterm getSigType], the layout has $direction $use"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  if {[llength $shapes] == 0} {
    problem "pin $name has no shape"
    continue
  }
  set expected [expr {[dict exists $layout_shapes $name] ? [dict get $layout_shapes $name] : {}}]
  if {$use in {POWER GROUND}} {
    # Supply pins are the top straps, so each lies within the die and on the layout's own strap.
    foreach shape $shapes {
      set found 0
      foreach other $expected {
        if {[lindex $shape 0] eq [lindex $other 0] && [near [lindex $shape 1] [lindex $other 1]] && [near [lindex $shape 3] [lindex $other 3]]} {
          set found 1
        }
      }
      if {!$found} {
        problem "supply pin $name has a shape $shape on no strap of the layout"
      }
    }
    continue
  }
  if {[llength $shapes] != [llength $expected]} {
    problem "pin $name has [llength $shapes] shapes, the layout [llength $expected]"
    continue
  }
  foreach shape [lsort $shapes] other [lsort $expected] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ne [lindex $other 0] || ![near $x0 [lindex $other 1]] || ![near $y0 [lindex $other 2]] \
          || ![near $x1 [lindex $other 3]] || ![near $y1 [lindex $other 4]]} {
      problem "pin $name has $shape, the layout $other"
    }
    set edge [edge_of $x0 $y0 $x1 $y1]
    if {$edge eq "none"} {
      problem "pin $name at $shape is on no edge"
    }
    dict incr edges "$edge $layer"
  }
}
dict for {name fields} $ports {
  if {![dict exists $seen $name]} {
    problem "port $name has no pin"
  }
}

# Obstructions on every routing layer the block uses, and nothing above M7
set blocked {}
foreach box [$master getObstructions] {
  dict set blocked [[$box getTechLayer] getName] 1
}
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set top_index [lsearch $routing_layers $max_routing_layer]
foreach layer [lrange $routing_layers 0 $top_index] {
  if {![dict exists $blocked $layer]} {
    problem "no obstruction on $layer"
  }
}
foreach layer [lrange $routing_layers [expr {$top_index + 1}] end] {
  if {[dict exists $blocked $layer]} {
    problem "obstruction on $layer, above the block's top layer $max_routing_layer"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[lsearch $routing_layers [[$box getTechLayer] getName]] > $top_index} {
        problem "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

set edge_summary [join [lmap {key count} $edges {format "%s %d" $key $count}] ", "]
finish lef "[llength [$master getMTerms]] pins of [dict size $ports] ports ($edge_summary), obstructions on [join [lsort [dict keys $blocked]] " "], $width x $height um"
