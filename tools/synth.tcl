# Synthesis with gatesyn

# Inputs from make
set top $::env(TOP)
set out $::env(OUT_DIR)
set sdc $::env(SDC_FILE)
set list_file [open $::env(RTL_LIST)]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file
set include_dirs [split [string trim $::env(RTL_INCLUDES)]]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "synth: $top from [llength $rtl_files] files, constraints $sdc"

# Pin the threads
set_thread_count $::env(THREADS)

# Read the slow corner
# RVT comes first: it gives the flops, the clock gate (ICGx1_ASAP7_75t_R) and the port driver
# that the constraints name. LVT and SLVT serve late logic only.
set vts {RVT LVT SLVT}
set lib_dir $platform/lib/NLDM
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_*.lib]

# Read the SLVT sequential cells for the SRAM clock gate alone
# The RTL instantiates ICGx8DC_ASAP7_75t_SL at each SRAM clock pin. Mapping takes no cell of this file.
read_liberty -dont_use {DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL} \
    [glob $lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib]

# Read the macros last
# Their Liberty is in ns and pF, so it must not come first.
set macros {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef -library $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells
# The platform bars the smallest cells for pin access. DFFHQx4 and the asynchronous flop have
# no scan twin. Scan flops come in at the scan swap. ICGx1 is the only inferred clock gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Keep the registers of the source
# Sign-off's RTL check pairs registers by name, so none is joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Read the design
foreach dir $include_dirs {
    read_rtl -include $dir
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_hints
write_netlist $out/1_synth.v
puts "synth: wrote $out/1_synth.v"

# Report results and timing
report_results > $out/1_synth_results.txt
report_cell_usage -flat > $out/1_synth_cells.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
report_checks -path_count 20 -digits 1 > $out/1_synth_paths.txt
report_self_check > $out/1_synth_self_check.txt

# Count cells by kind and threshold
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    dict incr counts total
    if {[string match fake* $name]} {
        dict incr counts macros
        continue
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    switch -glob -- $name {
        *_ASAP7_75t_R {dict incr counts RVT}
        *_ASAP7_75t_L {dict incr counts LVT}
        *_ASAP7_75t_SL {dict incr counts SLVT}
    }
}
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set period [get_property [get_clocks clk] period]
set summary [open $out/1_synth_summary.txt w]
puts $summary "design $top"
foreach key {total flops clock_gates macros RVT LVT SLVT} {
    puts $summary [format "%-12s %d" $key [dict get $counts $key]]
}
set standard [expr {[dict get $counts total] - [dict get $counts macros]}]
if {$standard > 0} {
    puts $summary [format "slvt_share   %.1f%%" [expr {100.0 * [dict get $counts SLVT] / $standard}]]
}
puts $summary [format "clk_period   %.0f ps" $period]
puts $summary [format "worst_slack  %.1f ps" $wns]
puts $summary [format "total_slack  %.1f ps" $tns]
close $summary
puts "synth: [dict get $counts total] cells, [dict get $counts flops] flops, worst slack [format %.1f $wns] ps at [format %.0f $period] ps"
