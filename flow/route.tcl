# Routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]
source [file join $project_root flow detailed_route.tcl]

# Read the clock tree at SS and FF
set ::clock_tree_built 1
load_stage_corners [stage_env IN]
set_layers

# Give the clock trunk a double spacing rule
# The trunk is the ungated tree's first levels below the root buffer: the few long nets that
# carry clk from the southwest pin across the die. On M5 to M7 they keep twice the spacing,
# for less coupling. Every clock net that reaches no register still routes on M5 to M7
# (set_layers), at the default spacing.
# With the rule on all 329 such nets, run r06 routed them 1.5 to 4 times their half
# perimeter (235.8 um for 57.2 um) and the extracted skew was 119.6 ps. At global route on
# that tree the skew was 195.6 ps with the rule on all of them, 99.8 ps with none, and
# 97.5 ps with it on the first three levels alone.
# A double width was tried: the router kept none of it on M5 to M7, where the kit's cuts and
# width tables allow no wider wire, and wrote 19,442 um as taper.
# Runs r08 to r10 routed the ruled trunk nets with detours again: the extracted skew was
# 69.5, 61.7 and 93.6 ps against 45.2, 44.6 and 40.0 ps at the tree, with the east half of
# the block up to 50 ps late in r10. Run r05, without the rule, kept 59.8 ps. The rule is
# off (0 levels); the trunk keeps the clock layers M5 to M7 of set_layers.
set trunk_levels 0
create_ndr -name clock_trunk -spacing "$trunk_min_layer:$max_routing_layer *2"
set trunk_nets 0
set level 0
set front [list [[[block] findBTerm clk] getNet]]
while {[llength $front] > 0 && $level <= $trunk_levels} {
  set next {}
  foreach net $front {
    set reaches_sink 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      } else {
        set reaches_sink 1
      }
    }
    # The port's own net, to the root buffer, is short and stays at the default rule.
    if {$level > 0 && !$reaches_sink} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    }
  }
  set front $next
  incr level
}
if {$trunk_nets == 0 && $trunk_levels > 0} {
  error "no clock trunk net found below the clk port"
}
puts "ROUTE $trunk_nets clock trunk nets in the first $trunk_levels levels, on $trunk_min_layer to $max_routing_layer at double spacing"

# Route globally
# Placement reserved a quarter of each layer's tracks; routing keeps 10 % in hand.
set route_layer_adjustment 0.10
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_layer_adjustment
set congestion_report [file join [stage_dir] reports route_congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_clock_tree route_global clk
report_stage route_global

# Judge timing on placement estimates
# Global-route estimates read the clock far late: 325 to 440 ps, and 320 to 545 ps on a
# second placement, where the extracted trees gave 306 to 355 ps. Setup repair on them
# resized 22,248 cells, 15,109 of them to another threshold, for a miss that extraction
# does not show. Repair
# waits for extracted wires, and the placement estimates, which the tree was built on,
# judge whether to route.
estimate_parasitics -placement
report_stage route_placed

# Count global route overflow
# The congestion report lists each gcell edge whose usage exceeds its adjusted capacity.
# An edge overflows when its usage also exceeds the tracks that it has before adjustment,
# at least the adjusted capacity over 0.9, rounded up.
set stream [open $congestion_report r]
set overflow 0
foreach {line capacity usage} [regexp -all -inline -line {capacity:([0-9]+) usage:([0-9]+)} [read $stream]] {
  if {$usage > ceil($capacity / (1.0 - $route_layer_adjustment))} {
    incr overflow
  }
}
close $stream
set worst_setup [sta::worst_slack -max]
puts [format "ROUTE global route: %d overflowing gcell edges, WNS %.1f ps at SS on placement estimates" $overflow $worst_setup]

# Stop before detailed routing on overflow or a far setup miss
set setup_floor -60
if {$overflow > 0 || $worst_setup < $setup_floor} {
  error [format "global route not ready for detailed routing: %d overflowing edges, WNS %.1f ps (floor %d ps)" \
    $overflow $worst_setup $setup_floor]
}

# Check antennas
# The kit's technology LEF carries no antenna rules, so a count above zero means a new LEF.
set antenna_report [file join [stage_dir] reports route_antenna.rpt]
set antenna_violations [check_antennas -report_file $antenna_report]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  set antenna_violations [check_antennas -report_file $antenna_report]
}
puts "ROUTE antenna violations after global route: $antenna_violations"

# Route in detail
set drc_report [file join [stage_dir] reports route_drc.rpt]
set route_calls 3
set drc_count [route_in_detail ROUTE $drc_report $route_calls]
set def [save_stage]

# Time on extracted wires
# The database is written first: extraction drops the router's patches.
set spef [file rootname [stage_env OUT]].spef
extract_wires [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_clock_tree route clk
report_clock_tree route pclk
report_stage route
report_hold route

draw_picture $def route placement
draw_clock_picture $def route_clock
