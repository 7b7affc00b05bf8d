# Archerfish-BIN constraints

# Select the mode
# Sign-off names func or shift in SIGNOFF_MODE. The layout flow names none and gets the
# functional clocks with scan_en and test_mode left free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "afbin.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]

# Uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Functional mode
if {$mode eq "func"} {
    # Scan is off in functional operation.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {func flow}} {
    # The resets come through their synchronisers in functional operation. The flow holds this
    # too, since the pin bypass needs no repair and would open false paths from a static pin.
    set_case_analysis 0 [get_ports test_mode]
}

# Shift mode
if {$mode eq "shift"} {
    # Scan enable holds every flop in shift and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
    # Test mode drives the synchronised resets from the pins, so shift is not reset.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros
# The SRAM macros have a typical view only, so their delays carry 10% each way.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Geometry and rasterizer ports
set core_inputs [get_ports {geo_valid geo_data[*] rast_ready}]
set core_outputs [get_ports {geo_ready rast_valid rast_data[*]}]
set_input_delay {*}$core_outside -max 410 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 365 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB ports
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan and test ports
# They take the core ports' budget, which also holds at the 10 ns shift clock. The stitch gives
# the one pclk chain scan_in[0] and scan_out[0], so that pair counts from pclk; timed from clk,
# its output would be a pclk-to-clk crossing with no synchroniser.
set scan_chains [llength [get_ports {scan_in[*]}]]
set core_scan_input_names {scan_en test_mode}
set core_scan_output_names {}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
    lappend core_scan_input_names "scan_in\[$chain\]"
    lappend core_scan_output_names "scan_out\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports $core_scan_output_names]
set apb_scan_in [get_ports {scan_in[0]}]
set apb_scan_out [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max 410 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 365 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 410 $apb_scan_in
set_input_delay {*}$apb_outside -min 0 $apb_scan_in
set_output_delay {*}$apb_outside -max 365 $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Bound scan enable in the layout flow
# Both sign-off modes hold scan_en constant by case analysis, so it is never timed there.
# The flow leaves it free for hold repair of the shift paths, and bounds its 25,000-pin
# tree by 4 ns, well inside the 10 ns shift period, so repair spends nothing on it.
if {$mode eq "flow"} {
    set_max_delay 4000 -from [get_ports scan_en]
}

# Bound between clk and pclk
# The clocks are asynchronous. Every crossing goes through a two-flop synchroniser or a held
# word that one qualifies, so each path only needs to arrive within one core period.
set crossing_bound 909

# Bound clk to pclk
# The configuration and snapshot acknowledges and the snapshot words, the commit echo among
# them, cross here; one core period bounds them. The reset synchronisers take the reset pins, not clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# No hold from clk to pclk
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Bound pclk to clk
# The configuration request and words, and the flush, commit and snapshot request toggles cross
# here; one core period bounds them. The reset synchronisers take the reset pins, not pclk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# No hold from pclk to clk
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Bound the core reset pin
# rst_n is asynchronous and reaches only two-flop synchronisers, and the test-mode bypass,
# so one core period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# No hold from the core reset pin
# rst_n has no phase relation to either clock.
set_false_path -hold -from [get_ports rst_n]

# Bound the APB reset pin
# presetn is asynchronous and reaches only two-flop synchronisers, and the test-mode bypass,
# so one core period bounds it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports presetn]

# No hold from the APB reset pin
# presetn has no phase relation to either clock.
set_false_path -hold -from [get_ports presetn]

# Bound the APB ready output behind the reset bypass
# In test mode presetn drives apb_pready through the reset bypass alone. The port's 5 ns
# output budget comes on top of the reset bound, so the block's part keeps one core period.
set_max_delay [expr {$crossing_bound + 5000}] -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
