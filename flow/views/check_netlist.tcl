# Read back a netlist

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set netlist [check_input [check_env VIEW]]
set kind [check_env KIND]
set facts [read_facts [check_env FACTS]]
if {$kind ni {logical physical}} {
  check_fail "netlist kind $kind is not logical or physical"
}

read_kit_lefs
foreach lib $slow_libs {
  read_liberty $lib
}
must_read "netlist $netlist" [list read_verilog $netlist]
must_read "netlist $netlist" [list link_design $design]
set block [ord::get_db_block]

# Instances by master
# The physical netlist holds every instance of the layout, the logical one all but the
# fillers, taps and decaps.
set counts {}
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
set total 0
set macros 0
dict for {name fields} [dict get $facts masters] {
  lassign $fields master_kind count
  if {$kind eq "logical" && $master_kind eq "physical"} {
    if {[dict exists $counts $name]} {
      problem "$name is physical-only but has [dict get $counts $name] instances"
    }
    continue
  }
  set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
  if {$found != $count} {
    problem "$found instances of $name, the layout has $count"
  }
  incr total $count
  if {$master_kind eq "macro"} {
    incr macros $count
  }
}
dict for {name count} $counts {
  if {![dict exists $facts masters $name]} {
    problem "$count instances of $name, which the layout does not use"
  }
}

# Every instance has a master with a timing view or a layout view
set unlinked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getLib] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked > 0} {
  problem "$unlinked instances have no library master"
}

# Ports
set ports [dict get $facts ports]
set port_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $ports $name]} {
    problem "port $name is not in the layout"
    continue
  }
  lassign [dict get $ports $name] direction use
  if {$use eq "SIGNAL" && [$bterm getIoType] ne $direction} {
    problem "port $name is [$bterm getIoType], the layout's $direction"
  }
  incr port_count
}
dict for {name fields} $ports {
  lassign $fields direction use
  if {$use eq "SIGNAL" && [$block findBTerm $name] eq "NULL"} {
    problem "port $name is missing"
  }
}
finish "netlist $kind" "[llength [$block getInsts]] instances of [dict size $counts] masters ($macros macros) match the layout, $port_count ports"
