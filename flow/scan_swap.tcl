# Scan swap

# Replace a flop by its scan twin under the same name
proc swap_to_twin {inst twin {renames {}}} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $renames $pin]} {
      set pin [dict get $renames $pin]
    }
    if {$net ne "NULL" && $net ne ""} {
      lappend connections $pin $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  return $scan
}

# Swap every flop
set scan_enable_net [[[block] findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create [block] scan_en]
  [[block] findBTerm scan_en] connect $scan_enable_net
}
set swapped 0
set inverted 0
set missing {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match DFF* $name]} {
    continue
  }
  set tag [vt_of $name]
  set base [regsub {_ASAP7_75t_.*$} $name ""]
  if {[dict exists $scan_twins $base]} {
    set scan [swap_to_twin $inst [find_master "[dict get $scan_twins $base]_ASAP7_75t_$tag"]]
    incr swapped
  } elseif {[dict exists $scan_twins_inverted $base]} {
    # A true-output flop keeps its function through an inverter at D.
    set data [[$inst findITerm D] getNet]
    set scan [swap_to_twin $inst [find_master "[dict get $scan_twins_inverted $base]_ASAP7_75t_$tag"] {Q QN}]
    set inverter [odb::dbInst_create [block] [find_master $scan_inverter] "[$scan getName]_scan_inverter"]
    set inverted_data [odb::dbNet_create [block] "[$scan getName]_scan_data"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_data
    [$scan findITerm D] disconnect
    [$scan findITerm D] connect $inverted_data
    incr inverted
    incr swapped
  } else {
    lappend missing [$inst getName]
  }
  [$scan findITerm SE] connect $scan_enable_net
}
puts "SCAN swapped $swapped flops to scan flops, $inverted of them with an inverter at D"
if {[llength $missing] > 0} {
  puts "SCAN no scan twin for [llength $missing] flops, such as [lrange $missing 0 4]"
  error "flops without a scan twin"
}
