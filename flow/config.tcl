# Layout settings by stage

# Project and kit
set design afbin
set project_root [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform_dir lib NLDM]
set lef_dir [file join $platform_dir lef]
# Pictures take a second viewer session each; PICTURES=0 leaves them out.
set pictures [expr {[info exists ::env(PICTURES)] && $::env(PICTURES) ne "" ? $::env(PICTURES) : 1}]
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 8}]

# Libraries
set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs [list \
  [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef] \
  [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]
set macro_masters {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64 fakeram_256x64 fakeram_256x128}
set macro_lefs [lmap master $macro_masters {file join $lef_dir $master.lef}]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[lsort [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]]]
  }
  lappend slow_libs [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master $macro_masters {
  lappend slow_libs [file join $lib_dir $master.lib]
}

# Constraints
set sdc_file [file join $project_root flow afbin.sdc]

# Macros of the block at one lane
# A partial netlist that lacks some of them still gets a die sized for all.
set planned_macros {
  fakeram7_64x256 2
  fakeregfile_64x64 1
  fakeregfile_128x64 16
  fakeram_256x64 16
  fakeram_256x128 4
}

# Floorplan
set fp_utilisation 0.63
set fp_aspect 2.2
set fp_margin 2.16
set fp_site asap7sc7p5t
set fp_row_height 0.27
set fp_site_width 0.054
# The plan's first estimate of standard-cell area. It sizes the die while the
# netlist is partial, and the netlist's own area takes over once it is larger.
set fp_cell_area_floor 13000.0
# The outline is fixed at RTL freeze: the die that the solve below gave for the frozen netlist
# (run r05), 384.912 x 174.960 um with a 2.16 um margin, a core of 380.592 x 170.640 um in 632
# rows. Later netlists keep it; the floorplan still prints what the solve would give them.
set fp_frozen_die {384.912 174.960}

# Macro placement
set macro_halo 1.08
# Channels of 12.96 and 19.44 um both placed worse than 15.12 um.
set macro_channel 15.12
set macro_east_strip 12.96
set macro_pin_grid 0.048
# Stacked macros stand one row apart. Abutted, a pin 48 nm above the lower macro's
# obstruction broke the 72 nm wide-metal spacing (22 router violations in run r07).
set macro_stack_gap 0.27
# Pairs of columns stand two sites apart, back to back, for the same rule.
set macro_back_gap 0.108
# Width of the column macros' M4 pins at their edge.
set macro_pin_width 0.024
# The technology LEF's M4 spacing for a wire beside metal wider than 24 nm.
set m4_wide_spacing 0.072
# A V4 whose cut centre lies 47 nm or more outside the pin edge keeps its M4 enclosure 72 nm
# from the bars; inside, the keep-out covers the fakeregfiles' open M4 strip of 100 nm.
set pin_via_keepout_out 0.035
set pin_via_keepout_in 0.124
# Instance names keep the netlist's escapes, so a backslash may precede a bracket.
set lane_pattern {g_lane\\?\[([0-9]+)\\?\]}
set viewport_pattern {g_vp\\?\[([0-9]+)\\?\]}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_min_distance 2
set clock_pin_offset 2.0
set geo_pin_span 0.55
set rast_pin_span 0.55
set apb_pin_share 0.30

# Taps and power grid
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 2.7}
set macro_strap_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.6}
set via_cut_pitch_m6_m7 {0.34 0.08}

# Scan
set scan_buffer BUFx4_ASAP7_75t_R
set scan_leaf_fanout 24
set scan_branch_fanout 12
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# Flops with a true output have no scan twin of their own: the twin takes an
# inverter at D, since SDFH gives only QN.
set scan_twins_inverted {
  DFFHQx4 SDFHx4
  DFFLQx4 SDFLx4
}
set scan_inverter INVx1_ASAP7_75t_R
set scan_async_ports {rst_n presetn}
set scan_sync_first_stage {*sync_stage1*}
set scan_band 2.16

# Placement and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*DC*}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set route_adjustment 0.25
# Of 0.45 to 0.60, 0.50 left the least negative slack and few route overflows.
set place_density 0.50
# The cap is 25 % of cells; later steps add cells of every threshold.
set slvt_target_share 0.20
set slvt_recovery_margin 20.0
