# Detailed routing with further calls, shared by the route and ECO stages

# Violations that a router report lists
proc router_violation_count {drc_report} {
  if {![file exists $drc_report]} {
    error "the router wrote no violation report $drc_report"
  }
  set stream [open $drc_report r]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# Route in detail, and call the router again while violations are left, up to calls in all
# The router goes on from its own wires in a further call (DRT-9984): in run r10 a second
# call of the route stage took 70 violations to 57, and in the ECO one call a pass left 73
# and then 209. Each call prints "LABEL detailed route[, call N]: COUNT DRC violations".
proc route_in_detail {label drc_report calls} {
  set drc_count -1
  for {set call 1} {$call <= $calls && $drc_count != 0} {incr call} {
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::min_routing_layer \
      -top_routing_layer $::max_routing_layer \
      -verbose 1
    set drc_count [router_violation_count $drc_report]
    puts "$label detailed route[expr {$call > 1 ? ", call $call" : ""}]: $drc_count DRC violations"
  }
  return $drc_count
}
