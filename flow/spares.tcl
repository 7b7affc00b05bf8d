# Spare cells in the base layers
#
# Defines the plan and the insertion; the placement stage calls them after the scan stitch
# and before repair_design, and the spare report reads the channels from here. The stitch
# traces every SDF* clock to a port and moves every tied ICG test enable onto scan_en, so
# spares placed before it would stop the stage. Placed here, repair, the tree and the router
# see them as placed cells.
#
# Each cluster holds one fixed mix in RVT, the design's default threshold voltage, at the
# smallest sizes that the flow allows (xp sizes are barred). The flops are SDFHx1, the scan
# twin of the design's most common flop, so that a metal-only change can stitch one into a
# chain. Every input is tied to the cluster's own tie cells; outputs are open.
# Instance names: spare_<cluster>_<kind><n>, for example spare_c007_nand2_3.
#
# Clusters stand on a regular grid over the standard-cell area, and on the centre line of
# each channel between macro columns, where the eight writers sit. None lies within a
# macro's halo or within the pin-access strip beside it. Clusters are added where the grid
# leaves a place farther than spare_reach from every cluster.

# The mix of one cluster, in two rows of about 4.3 um
# kind, master, count, row, and the tie that each input pin takes
set spare_mix {
  tielo TIELOx1_ASAP7_75t_R 1 0 {}
  dff   SDFHx1_ASAP7_75t_R  1 0 {D lo SE lo SI lo CLK lo}
  nand2 NAND2x1_ASAP7_75t_R 4 0 {A hi B hi}
  nor2  NOR2x1_ASAP7_75t_R  2 0 {A lo B lo}
  inv   INVx2_ASAP7_75t_R   2 0 {A hi}
  buf   BUFx4_ASAP7_75t_R   1 0 {A lo}
  tiehi TIEHIx1_ASAP7_75t_R 1 1 {}
  dff   SDFHx1_ASAP7_75t_R  1 1 {D lo SE lo SI lo CLK lo}
  icg   ICGx1_ASAP7_75t_R   1 1 {CLK lo ENA lo SE lo}
  aoi22 AOI22x1_ASAP7_75t_R 1 1 {A1 hi A2 hi B1 hi B2 hi}
  oai22 OAI22x1_ASAP7_75t_R 1 1 {A1 lo A2 lo B1 lo B2 lo}
  xor2  XOR2x1_ASAP7_75t_R  1 1 {A lo B lo}
}

# Cells of the standard-cell area lie within this distance of a cluster (um). The plan keeps
# a margin, since legalisation moves clusters and cells: in a trial with a margin of 1 um the
# farthest cell after placement lay 14.5 um from a cluster, 0.6 um farther than planned.
set spare_reach 15.0
set spare_reach_margin 2.0
# Grid pitch in x and y over the open standard-cell area (um)
set spare_pitch 19.0
# Largest spacing of clusters along a channel's centre line (um): the specification's 27 um
# less 1 um, since legalisation moves a cluster by up to a row or a few sites
set spare_channel_pitch 26.0
# Pin-access strip beside each macro's halo, kept clear of spares (um)
set spare_pin_strip 2.3
# Sampling step of the standard-cell area for the reach (um)
set spare_sample 1.0
# Channels are the gaps between macro columns no wider than this (um)
set spare_channel_width 20.0

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# The side of a macro on which its signal pins lie: east or west
proc spare_pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set east 0
  set west 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    if {$x > $middle} {
      incr east
    } else {
      incr west
    }
  }
  return [expr {$east > $west ? "east" : "west"}]
}

# Macro keep-outs: each macro box grown by its halo, and by the pin strip on its pin edge
proc spare_keepouts {} {
  set halo $::macro_halo
  set pins [expr {$::macro_halo + $::spare_pin_strip}]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set west [expr {[spare_pin_side $inst] eq "west" ? $pins : $halo}]
    set east [expr {[spare_pin_side $inst] eq "east" ? $pins : $halo}]
    lappend boxes [list [expr {[microns [$box xMin]] - $west}] [expr {[microns [$box yMin]] - $halo}] \
      [expr {[microns [$box xMax]] + $east}] [expr {[microns [$box yMax]] + $halo}]]
  }
  return $boxes
}

# Channels: x spans between two macros whose pin edges face each other, with the y span
# they share. A channel is narrower than spare_channel_width and holds no macro.
proc spare_channels {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [spare_pin_side $inst]]
    }
  }
  set spans [dict create]
  foreach west $macros {
    lassign $west wx0 wy0 wx1 wy1 west_side
    foreach east $macros {
      lassign $east ex0 ey0 ex1 ey1 east_side
      set gap [expr {$ex0 - $wx1}]
      if {$gap <= 1.0 || $gap > $::spare_channel_width || $west_side ne "east" || $east_side ne "west"} {
        continue
      }
      set y0 [expr {max($wy0, $ey0)}]
      set y1 [expr {min($wy1, $ey1)}]
      if {$y1 <= $y0} {
        continue
      }
      set key [format "%.3f %.3f" $wx1 $ex0]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] old0 old1
        set y0 [expr {min($y0, $old0)}]
        set y1 [expr {max($y1, $old1)}]
      }
      dict set spans $key [list $y0 $y1]
    }
  }
  set channels {}
  dict for {key span} $spans {
    lassign $key x0 x1
    lassign $span y0 y1
    # A gap that another macro fills is no channel
    set filled 0
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1 side
      if {$bx0 >= $x0 && $bx1 <= $x1 && $by1 > $y0 && $by0 < $y1} {
        set filled 1
      }
    }
    if {!$filled} {
      lappend channels [list $x0 $y0 $x1 $y1]
    }
  }
  return [lsort -real -index 0 $channels]
}

proc spare_in_channel {x y channels} {
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Width of one cluster row (um)
proc spare_row_width {row} {
  set width 0.0
  foreach {kind master count cluster_row ties} $::spare_mix {
    if {$cluster_row == $row} {
      set width [expr {$width + $count * [microns [[find_master $master] getWidth]]}]
    }
  }
  return $width
}

# Whether a cluster centred at x, y lies in the core and clear of every keep-out
proc spare_fits {x y geometry} {
  lassign $geometry cx0 cy0 cx1 cy1 hw hh keepouts
  if {$x - $hw < $cx0 || $x + $hw > $cx1 || $y - $hh < $cy0 || $y + $hh > $cy1} {
    return 0
  }
  foreach dx [list -$hw 0 $hw] {
    foreach dy [list -$hh $hh] {
      if {[spare_inside [expr {$x + $dx}] [expr {$y + $dy}] $keepouts]} {
        return 0
      }
    }
  }
  return 1
}

# Half width and half height of a cluster's box (um)
proc spare_half_size {} {
  return [list [expr {max([spare_row_width 0], [spare_row_width 1]) / 2.0}] $::fp_row_height]
}

# Plan the cluster centres
proc spare_plan {} {
  set core [[block] getCoreArea]
  set cx0 [microns [$core xMin]]
  set cy0 [microns [$core yMin]]
  set cx1 [microns [$core xMax]]
  set cy1 [microns [$core yMax]]
  set keepouts [spare_keepouts]
  set channels [spare_channels]
  lassign [spare_half_size] half_width half_height
  # Fit test with 0.2 um of room round the cluster for legalisation
  set geometry [list $cx0 $cy0 $cx1 $cy1 [expr {$half_width + 0.2}] [expr {$half_height + 0.2}] $keepouts]

  # Standard-cell area as samples: inside the core and outside every macro and halo,
  # bucketed by grid tile; samples in a channel go to no tile
  set halos {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend halos [list [expr {[microns [$box xMin]] - $::macro_halo}] [expr {[microns [$box yMin]] - $::macro_halo}] \
        [expr {[microns [$box xMax]] + $::macro_halo}] [expr {[microns [$box yMax]] + $::macro_halo}]]
    }
  }
  set samples {}
  set tiles [dict create]
  for {set x [expr {$cx0 + $::spare_sample / 2}]} {$x < $cx1} {set x [expr {$x + $::spare_sample}]} {
    for {set y [expr {$cy0 + $::spare_sample / 2}]} {$y < $cy1} {set y [expr {$y + $::spare_sample}]} {
      if {[spare_inside $x $y $halos]} {
        continue
      }
      lappend samples [list $x $y]
      if {![spare_in_channel $x $y $channels]} {
        dict lappend tiles [list [expr {int(($x - $cx0) / $::spare_pitch)}] [expr {int(($y - $cy0) / $::spare_pitch)}]] [list $x $y]
      }
    }
  }
  if {[llength $samples] == 0} {
    error "spares: the core has no standard-cell area"
  }

  set centres {}
  # Channel centre lines: one cluster every spare_channel_pitch or less of height
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set count [expr {int(ceil(($y1 - $y0) / $::spare_channel_pitch))}]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$y0 + ($i + 0.5) * ($y1 - $y0) / $count}]
      if {![spare_fits $x $y $geometry]} {
        error [format "spares: the channel from %.3f to %.3f um has no room for a cluster at y %.3f um" $x0 $x1 $y]
      }
      lappend centres [list $x $y channel]
    }
  }

  # Open area: in each grid tile with a tenth or more of its area open, the sample nearest
  # the tile's centre where a cluster fits
  set least [expr {0.1 * $::spare_pitch * $::spare_pitch / ($::spare_sample * $::spare_sample)}]
  foreach key [lsort [dict keys $tiles]] {
    lassign $key ix iy
    set members [dict get $tiles $key]
    if {[llength $members] < $least} {
      continue
    }
    set mx [expr {$cx0 + ($ix + 0.5) * $::spare_pitch}]
    set my [expr {$cy0 + ($iy + 0.5) * $::spare_pitch}]
    set best ""
    set best_distance 1e9
    foreach sample $members {
      lassign $sample x y
      set distance [expr {hypot($x - $mx, $y - $my)}]
      if {$distance < $best_distance && [spare_fits $x $y $geometry]} {
        set best [list $x $y grid]
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      lappend centres $best
    }
  }

  # Fill-in: a cluster at the fitting place nearest the farthest sample until every sample
  # lies within reach, less the margin. Distance runs from a sample to the
  # nearest point of a cluster's box.
  set nearest [lrepeat [llength $samples] 1e9]
  set added 0
  set pending $centres
  while 1 {
    foreach centre $pending {
      lassign $centre px py
      set updated {}
      foreach sample $samples distance $nearest {
        lassign $sample x y
        set dx [expr {max(abs($x - $px) - $half_width, 0.0)}]
        set dy [expr {max(abs($y - $py) - $half_height, 0.0)}]
        lappend updated [expr {min($distance, hypot($dx, $dy))}]
      }
      set nearest $updated
    }
    set worst -1.0
    set worst_sample ""
    foreach sample $samples distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set worst_sample $sample
      }
    }
    if {$worst <= $::spare_reach - $::spare_reach_margin} {
      break
    }
    lassign $worst_sample wx wy
    set best ""
    set best_distance 1e9
    foreach sample $samples {
      lassign $sample x y
      set distance [expr {hypot($x - $wx, $y - $wy)}]
      if {$distance < $best_distance && [spare_fits $x $y $geometry]} {
        set best [list $x $y fill]
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $::spare_reach - $::spare_reach_margin} {
      error [format "spares: no cluster fits within %.1f um of %.1f, %.1f um" [expr {$::spare_reach - $::spare_reach_margin}] $wx $wy]
    }
    lappend centres $best
    set pending [list $best]
    incr added
  }
  puts [format "SPARES planned %d clusters: %d on the centre lines of %d channels, %d on the grid, %d added for reach; every sample of the standard-cell area within %.1f um of a cluster" \
    [llength $centres] [llength [lsearch -all -index 2 $centres channel]] [llength $channels] \
    [llength [lsearch -all -index 2 $centres grid]] $added $worst]
  return $centres
}

# Row orientation by row origin
proc spare_row_orients {} {
  set orients [dict create]
  foreach row [[block] getRows] {
    lassign [$row getOrigin] x y
    dict set orients $y [$row getOrient]
  }
  return $orients
}

# Create, tie and place the clusters
proc spare_insert {centres} {
  set block [block]
  set core [$block getCoreArea]
  set row_height [dbu $::fp_row_height]
  set site_width [dbu $::fp_site_width]
  set orients [spare_row_orients]
  set cluster 0
  set cells 0
  set area 0.0
  foreach centre $centres {
    lassign $centre x y
    set prefix [format "spare_c%03d" $cluster]
    # Two rows, the lower one on the row nearest the centre's lower half
    set base_row [expr {int(floor(([dbu $y] - [$core yMin]) / double($row_height))) }]
    set lo [odb::dbNet_create $block ${prefix}_lo]
    set hi [odb::dbNet_create $block ${prefix}_hi]
    foreach net [list $lo $hi] {
      $net setSigType SIGNAL
    }
    set numbers [dict create]
    set row_x [dict create 0 [expr {[dbu $x] - [dbu [expr {[spare_row_width 0] / 2}]]}] \
      1 [expr {[dbu $x] - [dbu [expr {[spare_row_width 1] / 2}]]}]]
    foreach {kind master_name count row ties} $::spare_mix {
      set master [find_master $master_name]
      for {set i 0} {$i < $count} {incr i} {
        set n [expr {[dict exists $numbers $kind] ? [dict get $numbers $kind] : 0}]
        dict set numbers $kind [expr {$n + 1}]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}$n]
        set row_y [expr {[$core yMin] + ($base_row + $row) * $row_height}]
        set left [dict get $row_x $row]
        set left [expr {[$core xMin] + (($left - [$core xMin]) / $site_width) * $site_width}]
        $inst setOrient [dict get $orients $row_y]
        $inst setLocation $left $row_y
        $inst setPlacementStatus PLACED
        dict set row_x $row [expr {$left + [$master getWidth]}]
        foreach {pin tie} $ties {
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL"} {
            error "spares: $master_name has no pin $pin"
          }
          $iterm connect [expr {$tie eq "lo" ? $lo : $hi}]
        }
        switch -- $kind {
          tielo { [$inst findITerm L] connect $lo }
          tiehi { [$inst findITerm H] connect $hi }
        }
        # Flops stay free: a dont_touch flop stops the tree builder
        if {$kind ne "dff"} {
          $inst setDoNotTouch 1
        }
        incr cells
        set area [expr {$area + [master_area $master]}]
      }
    }
    # Repair must not buffer or split the tie nets
    foreach net [list $lo $hi] {
      $net setDoNotTouch 1
    }
    incr cluster
  }
  global_connect
  puts [format "SPARES inserted %d cells in %d clusters, %.1f um2" $cells $cluster $area]
}
