# Macro placement

# Plan by group
# Every signal pin of these macros is on its west edge (M4), so R0 faces the
# pins west and MY faces them east. Columns pair up pin edge to pin edge across
# a channel that holds the writers, and pairs abut back to back.
set macro_plan [dict create \
  fifo {
    master fakeram7_64x256
    where "west core edge, stacked at mid-height"
    orientation "MY below, R180 above"
    reason "next to the geo_* pins; pins face east to the input flops and the replicator"
  } \
  plane_table {
    master fakeregfile_64x64
    where "west end of each lane's stripe, flush with the west core edge"
    orientation MY
    reason "pins face east into the lane that reads them; the APB write port is on pclk and slow"
  } \
  viewport {
    master {fakeram_256x64 fakeregfile_128x64}
    where "one column per viewport, two pools below two head/tail tables, pairs 1 to 3 from the west"
    orientation "MY west of a channel, R0 east of it"
    reason "each viewport's tables and pools face its writer across one channel"
  } \
  record_viewport {
    master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
    where "pairs 4 and 5, a record macro under one pool and one table per column"
    orientation "MY west of a channel, R0 east of it"
    reason "the record store sits nearest the out strip and the rast_* pins; two records per channel are read by release"
  }]

# Core box
set core_box [[block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]

proc macros_of {master} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {[block] findInst $name}]
}

# Group instances by the index in their path, else by name order
proc group_by_index {insts pattern group_size} {
  set groups [dict create]
  foreach inst $insts {
    if {![regexp $pattern [$inst getName] -> index]} {
      puts "WARNING: [$inst getName] does not match $pattern; grouping by name order"
      set groups [dict create]
      set index 0
      foreach member $insts {
        dict lappend groups [expr {$index / $group_size}] $member
        incr index
      }
      return $groups
    }
    dict lappend groups $index $inst
  }
  return $groups
}

proc master_size {master} {
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc macro_size {inst} {
  return [master_size [$inst getMaster]]
}

# Offset that puts the macro's M4 pins on the M4 tracks
proc track_offset {inst orientation} {
  set master [$inst getMaster]
  set height [microns [$master getHeight]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set pin_y [expr {0.5 * ([microns [$box yMin]] + [microns [$box yMax]])}]
    break
  }
  if {$orientation in {MX R180}} {
    set pin_y [expr {$height - $pin_y}]
  }
  set track [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set track_y [microns [lindex $track 0]]
  set offset [expr {fmod($track_y - $pin_y, $::macro_pin_grid)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::macro_pin_grid}]
  }
  return $offset
}

proc snap_down {value grid {offset 0.0}} {
  return [expr {floor(($value - $offset) / $grid + 1e-6) * $grid + $offset}]
}

proc snap_up {value grid {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $grid - 1e-6) * $grid + $offset}]
}

set placed_macros {}
proc place_at {inst x y orientation group {snap up}} {
  set y [snap_$snap $y $::macro_pin_grid [track_offset $inst $orientation]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend ::placed_macros [list $group $inst]
}

# Input FIFO: west edge at mid-height, both pin edges east
set middle [snap_down [expr {0.5 * ($core_y0 + $core_y1)}] $macro_pin_grid]
set fifo_slots [dict create low {} high {}]
set fifo_rest {}
foreach inst [macros_of fakeram7_64x256] {
  if {[regexp {_lo} [$inst getName]]} {
    dict set fifo_slots low $inst
  } elseif {[regexp {_hi} [$inst getName]]} {
    dict set fifo_slots high $inst
  } else {
    lappend fifo_rest $inst
  }
}
foreach slot {low high} {
  if {[dict get $fifo_slots $slot] eq "" && [llength $fifo_rest] > 0} {
    dict set fifo_slots $slot [lindex $fifo_rest 0]
    set fifo_rest [lrange $fifo_rest 1 end]
  }
}
set fifo_width [lindex [master_size [find_master fakeram7_64x256]] 0]
if {[dict get $fifo_slots low] ne ""} {
  set inst [dict get $fifo_slots low]
  place_at $inst $core_x0 [expr {$middle - 0.5 * $macro_stack_gap - [lindex [macro_size $inst] 1]}] MY fifo down
}
if {[dict get $fifo_slots high] ne ""} {
  place_at [dict get $fifo_slots high] $core_x0 [expr {$middle + 0.5 * $macro_stack_gap}] R180 fifo
}

# Plane tables: lane 0 at the south-west corner, the last lane at the north-west
set tables [group_by_index [macros_of fakeregfile_64x64] $lane_pattern 1]
set lanes [llength [dict keys $tables]]
foreach lane [lsort -integer [dict keys $tables]] {
  set table [lindex [dict get $tables $lane] 0]
  lassign [macro_size $table] width height
  if {$lane == 0} {
    place_at $table $core_x0 $core_y0 MY plane_table
  } elseif {$lane == $lanes - 1} {
    place_at $table $core_x0 [expr {$core_y1 - $height}] MY plane_table down
  } else {
    # A middle lane's table faces the FIFO's pin edge across one channel.
    set band [expr {$core_y0 + ($lane + 0.5) * ($core_y1 - $core_y0) / $lanes - 0.5 * $height}]
    place_at $table [expr {$core_x0 + $fifo_width + $macro_channel}] $band R0 plane_table
  }
}

# Viewport macros: two pools and two head/tail tables each
set viewports [dict create]
foreach {master role} {fakeram_256x64 pools fakeregfile_128x64 tables} {
  dict for {index members} [group_by_index [macros_of $master] $viewport_pattern 2] {
    dict set viewports $index $role $members
  }
}
set viewport_ids [lsort -integer [dict keys $viewports]]
set records [macros_of fakeram_256x128]

# Columns, bottom to top, in pairs from west to east
# The last viewports share their channels with the record store, one record
# macro under one pool and one table in each column.
proc viewport_part {viewport role} {
  if {[dict exists $::viewports $viewport $role]} {
    return [dict get $::viewports $viewport $role]
  }
  return {}
}
set record_pairs [expr {[dict get $planned_macros fakeram_256x128] / 2}]
set list_pairs [expr {([llength $viewport_ids] - $record_pairs) / 2}]
set pairs {}
for {set pair 0} {$pair < $list_pairs} {incr pair} {
  set west [lindex $viewport_ids [expr {2 * $pair}]]
  set east [lindex $viewport_ids [expr {2 * $pair + 1}]]
  lappend pairs [list \
    viewport [concat [viewport_part $west pools] [viewport_part $west tables]] \
    viewport [concat [viewport_part $east pools] [viewport_part $east tables]]]
}
for {set pair 0} {$pair < $record_pairs} {incr pair} {
  set viewport [lindex $viewport_ids [expr {2 * $list_pairs + $pair}]]
  lassign [viewport_part $viewport pools] pool_west pool_east
  lassign [viewport_part $viewport tables] table_west table_east
  set west_column [lsearch -all -inline -not -exact \
    [list [lindex $records [expr {2 * $pair}]] $pool_west $table_west] {}]
  set east_column [lsearch -all -inline -not -exact \
    [list [lindex $records [expr {2 * $pair + 1}]] $pool_east $table_east] {}]
  lappend pairs [list record_viewport $west_column record_viewport $east_column]
}

# Every planned column holds a pool, which sets its width
proc column_width {column} {
  set width [lindex [master_size [find_master fakeram_256x64]] 0]
  foreach inst $column {
    set width [expr {max($width, [lindex [macro_size $inst] 0])}]
  }
  return $width
}

# Stack one column from the south core edge, pin edges on the channel side
proc place_column {column x orientation group} {
  set width [column_width $column]
  set y $::core_y0
  foreach inst $column {
    lassign [macro_size $inst] macro_width macro_height
    if {$orientation eq "MY"} {
      set macro_x [expr {$x + $width - $macro_width}]
    } else {
      set macro_x $x
    }
    place_at $inst $macro_x $y $orientation $group
    set y [expr {[microns [[$inst getBBox] yMax]] + $::macro_stack_gap}]
  }
}

# Check column heights against the core before placing
set core_height [expr {$core_y1 - $core_y0}]
set column_heights {}
foreach pair $pairs {
  foreach column [list [lindex $pair 1] [lindex $pair 3]] {
    set height [expr {-$macro_stack_gap}]
    foreach inst $column {
      set height [expr {$height + [lindex [macro_size $inst] 1] + $macro_stack_gap + $macro_pin_grid}]
    }
    lappend column_heights $height
  }
}
set tallest [tcl::mathfunc::max {*}$column_heights]
puts [format "MACROS tallest column %.2f um in a %.2f um core, %.2f um to spare" \
  $tallest $core_height [expr {$core_height - $tallest}]]
if {$tallest > $core_height} {
  error "a macro column is taller than the core"
}

# Pin edges half a track off the M5 grid
# A pin centre under an M5 track invites a via into the pin, which the V4 keep-out bars: in
# run r09 the two tables whose pin centres lay on M5 tracks had 66 of the 72 router
# violations, and the other 14 tables none. The edge moves down by up to one M5 pitch, so
# the pin centre lies half a pitch from the nearest tracks.
set m5_grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
set m5_first [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_first}]
proc off_track_edge {edge_um facing} {
  set half_pin [dbu [expr {0.5 * $::macro_pin_width}]]
  set edge [dbu $edge_um]
  set centre [expr {$facing eq "west" ? $edge + $half_pin : $edge - $half_pin}]
  set phase [expr {($centre - $::m5_first - $::m5_pitch / 2) % $::m5_pitch}]
  return [microns [expr {$edge - $phase}]]
}

# Place pairs from the east edge inwards
set east_edge [expr {$core_x1 - $macro_east_strip}]
foreach pair [lreverse $pairs] {
  lassign $pair west_group west_column east_group east_column
  set east_x [off_track_edge [expr {$east_edge - [column_width $east_column]}] west]
  set west_width [column_width $west_column]
  set west_x [expr {[off_track_edge [expr {$east_x - $macro_channel}] east] - $west_width}]
  place_column $east_column $east_x R0 $east_group
  place_column $west_column $west_x MY $west_group
  # Pairs stand back to back with a gap: at 20 nm their M4 obstructions broke the 72 nm
  # wide-metal spacing (9 router violations in run r08).
  set east_edge [expr {$west_x - $macro_back_gap}]
}
puts [format "MACROS east region from x = %.2f um, %.1f %% of the core width" \
  $east_edge [expr {100.0 * ($core_x1 - $east_edge) / ($core_x1 - $core_x0)}]]
if {$east_edge < $core_x0 + $fifo_width} {
  error "the macro columns reach the input FIFO"
}
set overlaps 0
foreach first $placed_macros {
  foreach second $placed_macros {
    set a [lindex $first 1]
    set b [lindex $second 1]
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set overlap_x [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
    set overlap_y [expr {min([$box_a yMax], [$box_b yMax]) - max([$box_a yMin], [$box_b yMin])}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      puts "ERROR: [$a getName] overlaps [$b getName]"
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  error "$overlaps macro overlaps"
}

# Close the slits between neighbouring macros on M1 to M4
# The gaps of one row between stacked macros and of two sites between back-to-back columns
# are too narrow for a clean wire beside the macros' wide obstructions, yet global routing
# counted their tracks: in run r10 it sent nets through the stack gaps of one column and
# overflowed 3 gcell edges there. A stack gap's blockage stops 0.2 um short of the pin edge,
# so the pin wire nearest the corner keeps the wide-metal spacing to it; at the back edges
# the blockages meet, since an opening of 0.2 um left there still overflowed one edge.
set slit_end_inset 0.2
set slit_widest 1.0
set slit_layers [lmap name {M1 M2 M3 M4} {[[ord::get_db] getTech] findLayer $name}]
set slits 0
foreach first $placed_macros {
  foreach second $placed_macros {
    set a [[lindex $first 1] getBBox]
    set b [[lindex $second 1] getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    set inset [dbu $slit_end_inset]
    if {[$a yMax] < [$b yMin] && [$b yMin] - [$a yMax] <= [dbu $slit_widest] && $x1 - $x0 > 2 * $inset} {
      # Pins face west in R0 and MX, east in MY and R180.
      if {[[lindex $first 1] getOrient] in {R0 MX}} {
        set box [list [expr {$x0 + $inset}] [$a yMax] $x1 [$b yMin]]
      } else {
        set box [list $x0 [$a yMax] [expr {$x1 - $inset}] [$b yMin]]
      }
    } elseif {[$a xMax] < [$b xMin] && [$b xMin] - [$a xMax] <= [dbu $slit_widest] && $y1 - $y0 > 0} {
      set box [list [$a xMax] $y0 [$b xMin] $y1]
    } else {
      continue
    }
    foreach layer $slit_layers {
      odb::dbObstruction_create [block] $layer {*}$box
    }
    incr slits
  }
}
puts "MACROS $slits slits between macros closed on M1 to M4"

# No via into a pin that stands next to the macro's own supply bars
# The fakeram_256x64, fakeram_256x128 and fakeregfile_128x64 pins are 24 nm squares at the
# macro edge, with the macro's M4 supply bars 24 nm further in, and the fakeregfiles leave
# M4 open for 100 nm behind their pins. A V4 in such a pin puts its M4 enclosure (23 nm each
# side of the cut) within 13 nm of a bar, where the wide-metal rule asks 72 nm: in run r07
# that gave 2,281 of the 2,569 router violations, all at fakeregfile_128x64 pin edges. An M4
# wire from the channel that ends on the pin adds no metal beyond it and is clean, as at
# the fakeram_256x64 pins in the same run. A V4 keep-out along the pin edge leaves only that
# access; the cut that lifts the wire stands in the channel, clear of the bars.
proc pin_bar_gap {master} {
  set pin_x1 -1e9
  set bar_x0 1e9
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} {
          continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
          set bar_x0 [expr {min($bar_x0, [microns [$box xMin]])}]
        } else {
          set pin_x1 [expr {max($pin_x1, [microns [$box xMax]])}]
        }
      }
    }
  }
  return [expr {$bar_x0 - $pin_x1}]
}
set v4 [[[ord::get_db] getTech] findLayer V4]
set keepouts 0
foreach entry $placed_macros {
  set inst [lindex $entry 1]
  if {[pin_bar_gap [$inst getMaster]] >= $m4_wide_spacing} {
    continue
  }
  set box [$inst getBBox]
  # Pins face west in R0 and MX, east in MY and R180.
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] - [dbu $pin_via_keepout_out]}]
    set x1 [expr {[$box xMin] + [dbu $pin_via_keepout_in]}]
  } else {
    set x0 [expr {[$box xMax] - [dbu $pin_via_keepout_in]}]
    set x1 [expr {[$box xMax] + [dbu $pin_via_keepout_out]}]
  }
  odb::dbObstruction_create [block] $v4 $x0 [$box yMin] $x1 [$box yMax]
  incr keepouts
}
puts "MACROS V4 keep-out along the pin edge of $keepouts macros, $pin_via_keepout_out um out and $pin_via_keepout_in um in"

# Routing keep-out on M1 to M4 comes from each macro's own obstructions
foreach master $macro_masters {
  set found [[ord::get_db] findMaster $master]
  set area [expr {double([$found getWidth]) * [$found getHeight]}]
  foreach layer {M1 M2 M3 M4} {
    set covered 0.0
    foreach obstruction [$found getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $layer} {
        set covered [expr {$covered + double([$obstruction getDX]) * [$obstruction getDY]}]
      }
    }
    if {$covered < 0.95 * $area} {
      error "$master has no full $layer obstruction"
    }
  }
}
puts "MACROS M1 to M4 are obstructed over every macro master"

# Table of the plan and of placed macros
dict for {group plan} $macro_plan {
  puts [format "MACROS %-16s %s, %s: %s" $group [dict get $plan where] [dict get $plan orientation] [dict get $plan reason]]
}
puts [format "MACROS %-16s %-38s %-20s %6s %9s %9s" group instance master orient x y]
foreach entry $placed_macros {
  lassign $entry group inst
  set box [$inst getBBox]
  puts [format "MACROS %-16s %-38s %-20s %6s %9.3f %9.3f" $group [$inst getName] \
    [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
