# Read back the parasitics

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set spef [check_input [check_env VIEW]]
set netlist [check_input [check_env NETLIST]]

foreach lib [corner_libs SS] {
  read_liberty $lib
}
must_read "netlist $netlist" [list read_verilog $netlist]
must_read "netlist $netlist" [list link_design $design]
set result [with_output_to_variable messages [list read_spef $spef]]
foreach line [split "$result\n$messages" \n] {
  if {[regexp -nocase {warning|error} $line]} {
    problem "reading $spef: $line"
  }
}
set annotation [with_output_to_variable report [list report_parasitic_annotation -report_unannotated]]
puts $report

# Unannotated drivers, and whether their nets have loads
# A driver whose net has no load has no wire, so the extraction writes nothing for it.
set unannotated 0
set partial 0
set counts_seen 0
set dangling 0
foreach line [split $report \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set unannotated $count
    incr counts_seen
    continue
  }
  if {[regexp {Found (\d+) partially unannotated drivers} $line -> count]} {
    set partial $count
    incr counts_seen
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match "Found*" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    problem "unannotated driver $name is neither a pin nor a port"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] in {input inout}} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  if {$loads > 0} {
    problem "driver $name has $loads loads and no parasitics"
  } else {
    incr dangling
  }
}
if {$counts_seen != 2} {
  problem "report_parasitic_annotation gave no counts"
}
if {$partial > 0} {
  problem "$partial drivers are annotated in part"
}
if {$dangling != $unannotated} {
  problem "$unannotated unannotated drivers reported, $dangling listed without loads"
}
set nets 0
set stream [open $spef]
while {[gets $stream line] >= 0} {
  if {[string match "*D_NET *" $line]} {
    incr nets
  }
}
close $stream
finish spef "$nets nets in the file; every driver with a load annotated; $dangling drivers without a load unannotated"
