# Pins

set die_box [[block] getDieArea]
set die_width [microns [$die_box dx]]
set die_height [microns [$die_box dy]]
set core_box [[block] getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_x1 [microns [$core_box xMax]]

proc ports_matching {patterns} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

# Core clock at the south-west corner, just east of lane 0's plane table
set corner_x [expr {$core_x0 + [microns [[find_master fakeregfile_64x64] getWidth]]}]
place_pin -pin_name clk -layer $pin_layer_vertical \
  -location [list [expr {$corner_x + $clock_pin_offset}] 0] -force_to_die_boundary

# Scan ports in pairs spread along the south edge
# Chains are cut into slices from west to east, so each pair sits under its slice.
set scan_in_ports [lsort -dictionary [ports_matching {scan_in*}]]
set scan_out_ports [lsort -dictionary [ports_matching {scan_out*}]]
if {[llength $scan_in_ports] != [llength $scan_out_ports]} {
  error "[llength $scan_in_ports] scan inputs against [llength $scan_out_ports] scan outputs"
}
set scan_first [expr {$corner_x + $clock_pin_offset + 8.0}]
set scan_step [expr {($core_x1 - 4.0 - $scan_first) / [llength $scan_in_ports]}]
set index 0
foreach scan_in $scan_in_ports scan_out $scan_out_ports {
  set x [expr {$scan_first + ($index + 0.5) * $scan_step}]
  place_pin -pin_name $scan_in -layer $pin_layer_vertical -location [list [expr {$x - 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name $scan_out -layer $pin_layer_vertical -location [list [expr {$x + 1.0}] 0] -force_to_die_boundary
  incr index
}

# Sides of the other ports
set middle [expr {0.5 * $die_height}]
set geo_ports [ports_matching {geo_*}]
set rast_ports [ports_matching {rast_*}]
set apb_ports [ports_matching {apb_* pclk presetn}]
set test_ports [ports_matching {rst_n scan_en test_mode}]
set geo_half [expr {0.5 * $geo_pin_span * $die_height}]
set rast_half [expr {0.5 * $rast_pin_span * $die_height}]
set_io_pin_constraint -pin_names $geo_ports \
  -region [format "left:%.3f-%.3f" [expr {$middle - $geo_half}] [expr {$middle + $geo_half}]]
set_io_pin_constraint -pin_names $rast_ports \
  -region [format "right:%.3f-%.3f" [expr {$middle - $rast_half}] [expr {$middle + $rast_half}]]
set_io_pin_constraint -pin_names $apb_ports \
  -region [format "top:%.3f-%.3f" $core_x0 [expr {$apb_pin_share * $die_width}]]
set_io_pin_constraint -pin_names $test_ports \
  -region [format "bottom:%.3f-%.3f" $core_x0 $scan_first]

# Every port has a side
set sided [concat clk $scan_in_ports $scan_out_ports $geo_ports $rast_ports $apb_ports $test_ports]
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $sided} {
    error "port [$bterm getName] has no side"
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_min_distance -min_distance_in_tracks
puts [format "PINS geo_* %d left, rast_* %d right, APB %d top, test %d and scan %d bottom, clk at x = %.2f um" \
  [llength $geo_ports] [llength $rast_ports] [llength $apb_ports] [llength $test_ports] \
  [expr {2 * [llength $scan_in_ports]}] [expr {$corner_x + $clock_pin_offset}]]
