# Self-contained constraints of one mode

source [file join [file dirname [file normalize [info script]]] session.tcl]
set netlist [read_input [stage_env NETLIST]]
set spef [read_input [stage_env SPEF]]
set mode [stage_env MODE]
set corner [stage_env CORNER]
set output [stage_env SDC]
if {$mode ni {func shift}} {
  error "mode $mode is not func or shift"
}

# Port delays count from the clock arrival at a register near the mean, which sign-off finds
# afresh at each corner. Here too each corner has a session: FF gives the early (-min) delays,
# then SS the late (-max) ones, and SS writes the file.
# Shift mode shares the tree and the port budgets of the functional mode, and sign-off takes
# the same reference registers in both modes (run r11_release). The timer here stops the
# clock at a clock gate whose test enable is held at 1, so its own shift-mode mean would
# leave out the gated registers: the shift file takes every port delay from the functional
# file (FUNC) instead, in one session at SS.
switch -- $corner {
  SS {
    set side max
    if {$mode eq "func"} {
      set early_path [read_input [stage_env EARLY]]
    } else {
      set func_path [read_input [stage_env FUNC]]
    }
  }
  FF {
    set side min
    if {$mode eq "shift"} {
      error "shift mode takes its port delays from the functional file, in a session at SS"
    }
  }
  default {
    error "corner $corner is not SS or FF"
  }
}

# Read the netlist view at one corner
# The session runs in openroad, as sign-off's timer does. The port budgets of flow/afbin.sdc
# then take the register nearest the mean arrival as sign-off's own procedures choose it:
# openroad leaves the SRAM macros out of the mean. laypnr takes a simpler procedure, and sta
# finds no macro to leave out; on the release layout each chose another register at FF, up
# to 1.2 ps apart.
read_kit_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Read the constraints as sign-off does
# The mode comes from SIGNOFF_MODE, and the tree is built, so the clocks are propagated.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file

# Write the constraints as the timer holds them
set raw $output.raw
file mkdir [file dirname $output]
write_sdc -digits 4 $raw
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream
file delete $raw

# Port delays as numbers
# A delay against a reference pin counts from that register's clock arrival, late for -max
# and early for -min, as the timer takes it. Against the clock port the delay takes that
# arrival on top: added for an input, taken off for an output.
set port_delay {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (-add_delay )?-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set resolved_delay {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) -(min|max) (-add_delay )?(\[get_ports .*)$}
proc delay_key {command clock delay_side ports} {
  return [join [list $command $clock $delay_side $ports] " "]
}

# Resolved port delays of another file: {key line}, and its header lines on references
proc resolved_delays {path sides} {
  set delays {}
  set header {}
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp $::resolved_delay $line -> command kind delay clock_words clock delay_side add ports] && $delay_side in $sides} {
      dict set delays [delay_key $command $clock $delay_side $ports] $line
    } elseif {[regexp {^#   \S+: [0-9.]+ ps at (SS|FF), at } $line]} {
      lappend header $line
    }
  }
  close $stream
  if {[dict size $delays] == 0} {
    error "$path holds no resolved port delay"
  }
  return [list $delays $header]
}

# Early delays of the FF session, or every delay of the functional file
set early {}
set early_header {}
if {$side eq "max"} {
  if {$mode eq "func"} {
    lassign [resolved_delays $early_path min] early early_header
    set taken_from $early_path
  } else {
    lassign [resolved_delays $func_path {min max}] early early_header
    set taken_from $func_path
  }
}

set body {}
set references {}
set resolved 0
foreach line $lines {
  if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "*-reference_pin*" $line]} {
    if {![regexp $port_delay $line -> command kind delay clock_words clock delay_side add pin_name ports]} {
      error "unexpected port delay: $line"
    }
    if {$delay_side ne $side || $mode eq "shift"} {
      # The other corner's session, or the functional file, gives this delay.
      if {$side eq "max"} {
        set key [delay_key $command $clock $delay_side $ports]
        if {![dict exists $early $key]} {
          error "$taken_from lacks the resolved delay of: $line"
        }
        lappend body [dict get $early $key]
        dict unset early $key
      } else {
        lappend body $line
      }
      continue
    }
    if {![dict exists $references $pin_name]} {
      set pin [get_pins $pin_name]
      set arrival [get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at $pin_name"
      }
      dict set references $pin_name [list $clock $arrival]
      puts [format "views: %s reference of %s at %s: %.1f ps %s at %s" $mode $clock $corner $arrival \
        [expr {$side eq "max" ? "late" : "early"}] $pin_name]
    }
    set offset [lindex [dict get $references $pin_name] 1]
    set value [expr {$kind eq "input" ? $delay + $offset : $delay - $offset}]
    lappend body [format "%s %.4f %s -%s %s%s" $command $value $clock_words $side $add $ports]
    incr resolved
    continue
  }
  # A library name would tie the driving cell to one corner's file.
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line "" line
  }
  if {[regexp {^\s*source\s} $line] || [string match "* -library *" $line]} {
    error "the written constraints source a file or name a library: $line"
  }
  lappend body $line
}
if {$side eq "max" && [dict size $early] > 0} {
  error "[dict size $early] resolved delays of $taken_from match no delay here"
}
puts "views: $resolved port delays at $corner written as numbers"

# Header
set header {}
lappend header "# Archerfish-BIN constraints, mode $mode"
lappend header "# Written by flow/views/write_sdc.tcl from flow/afbin.sdc on [file tail $netlist] and [file tail $spef]."
lappend header "# Units are ps and fF. Clocks are propagated."
lappend header "# Port delays count from the ideal clock edge at the clock port. Each is the budget"
lappend header "# of flow/afbin.sdc plus the clock arrival at the reference register that sign-off"
lappend header "# takes, late at SS for -max and early at FF for -min, added for inputs and taken"
lappend header "# off for outputs:"
dict for {pin_name reference} $references {
  lassign $reference clock arrival
  lappend header [format "#   %s: %.1f ps at %s, at %s" $clock $arrival $corner $pin_name]
}
lappend header {*}$early_header
if {$mode eq "shift"} {
  lappend header "# Shift mode shares the tree and the port budgets of the functional mode: each port"
  lappend header "# delay here is that of [file tail $func_path]."
}
write_text $output "[join $header \n]\n[join $body \n]\n"
puts "views: wrote $output"
