# Taps and power grid

# Taps, with the same halo that cut the rows
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the block's supply pins; the chip's upper mesh feeds them from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock M6 to M7 via arrays stand too close for the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# Macro grid
# Macro supplies are M4 bars across the macro; M5 straps over them reach the core's M6.
set placed_masters {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_masters [[$inst getMaster] getName]
  }
}
# The core straps run up to the macro edge, so the rails above the row halo keep their vias.
define_pdn_grid -name macros -macro -cells [lsort -unique $placed_masters] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_strap_m5 width] \
  -spacing [dict get $macro_strap_m5 spacing] -pitch [dict get $macro_strap_m5 pitch] \
  -offset [dict get $macro_strap_m5 offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
# The core grid already joins M6 to M7 over the macros. A second via array here put
# 1,964 cut pairs 8 nm apart (V6 cut spacing, 3,928 router violations).

pdngen

# Every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
