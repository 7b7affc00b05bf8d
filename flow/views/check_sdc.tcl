# Read back the constraints of one mode

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set mode [check_env MODE]
set corner [check_env CORNER]
set netlist [check_input [check_env NETLIST]]
set facts [read_facts [check_env FACTS]]
# SOURCE=1 reads the flow's own constraints instead, and writes the port slacks that SLACKS
# then holds for the comparison.
set source [expr {[info exists ::env(SOURCE)] && $::env(SOURCE) eq "1"}]
set slacks_path [expr {[info exists ::env(SLACKS)] ? $::env(SLACKS) : ""}]
if {$mode ni {func shift}} {
  check_fail "mode $mode is not func or shift"
}
if {$corner ni {SS FF TT}} {
  check_fail "corner $corner is not SS, FF or TT"
}
if {$slacks_path ne "" && $corner ni {SS FF}} {
  check_fail "port slacks are judged at SS or FF, not $corner"
}
set side [expr {$corner eq "SS" ? "max" : "min"}]

# Commands that a self-contained file may hold
set sdc_commands {
  current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
  set_output_delay set_max_delay set_false_path set_load set_driving_cell set_case_analysis
  set_timing_derate set_units
}

proc read_text {path} {
  set stream [open [check_input $path]]
  set text [read $stream]
  close $stream
  return $text
}

# Port delay lines, one port a line as the timer writes them
proc port_delays {text} {
  set delays {}
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (\S+) .*-(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> kind value delay_side name]} {
      dict set delays "$kind $delay_side $name" $value
    }
  }
  return $delays
}

if {!$source} {
  set view [check_env VIEW]
  set text [read_text $view]

  # Only SDC commands, with their continuation lines
  set number 0
  set continued 0
  foreach line [split $text \n] {
    incr number
    set trimmed [string trim $line]
    set comment [expr {$trimmed eq "" || [string index $trimmed 0] eq "#"}]
    if {!$continued && !$comment} {
      set command [lindex [split $trimmed " "] 0]
      if {$command ni $sdc_commands} {
        problem "line $number: $command is no command of a self-contained SDC: $trimmed"
      }
    }
    if {!$comment && [string match "*-reference_pin*" $trimmed]} {
      problem "line $number: delay against an inner pin: $trimmed"
    }
    if {!$comment && [regexp {\$|\[expr|/opt/|/usr/| -library } $trimmed]} {
      problem "line $number: a variable, an expression, a file of the machine or a library name: $trimmed"
    }
    set continued [expr {!$comment && [string index $trimmed end] eq "\\"}]
  }

  # Every data port has a delay on each side
  # Inputs that a set_max_delay starts from are bound by it and carry no port delay.
  set delays [port_delays $text]
  set bounded {}
  foreach command [regexp -all -inline {set_max_delay[^\n]*(?:\\\n[^\n]*)*} $text] {
    if {[regexp {\-from (\[list .*?\]\]|\[get_ports \{\S+\}\])} $command -> from]} {
      foreach {-> name} [regexp -all -inline {get_ports \{(\S+)\}} $from] {
        dict set bounded $name 1
      }
    }
  }
  set counted 0
  dict for {name fields} [dict get $facts ports] {
    lassign $fields direction use
    if {$use ne "SIGNAL" || $name in {clk pclk} || [dict exists $bounded $name]} {
      continue
    }
    set kind [expr {$direction eq "INPUT" ? "input" : "output"}]
    foreach delay_side {min max} {
      if {![dict exists $delays "$kind $delay_side $name"]} {
        problem "$kind $name has no -$delay_side delay"
      }
    }
    incr counted
  }

  # Compare the port delays with another mode's file
  if {[info exists ::env(SAME_DELAYS)] && $::env(SAME_DELAYS) ne ""} {
    set others [port_delays [read_text $::env(SAME_DELAYS)]]
    if {[dict size $others] != [dict size $delays]} {
      problem "[dict size $delays] port delays against [dict size $others] in $::env(SAME_DELAYS)"
    }
    dict for {key value} $delays {
      if {![dict exists $others $key] || [dict get $others $key] ne $value} {
        problem "port delay $key $value differs in $::env(SAME_DELAYS)"
      }
    }
  }
}

# Read the netlist view at the corner
# openroad, as in sign-off and in the writer: sign-off's procedures behind flow/afbin.sdc leave
# the SRAM macros out of the mean clock arrival only where they find the LEF masters.
must_read "kit LEF files" read_kit_lefs
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
must_read "netlist $netlist" [list read_verilog $netlist]
must_read "netlist $netlist" [list link_design $design]
if {$slacks_path ne ""} {
  set spef [check_input [check_env SPEF]]
  must_read "parasitics $spef" [list read_spef $spef]
}

# Read the constraints, with every message kept
# The capture returns an error as its result instead of raising it. A view must read
# without any message.
if {$source} {
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  set result [with_output_to_variable messages [list read_sdc $sdc_file]]
  if {[string match "*Error*" $result]} {
    check_fail "sdc: $sdc_file does not read: $result"
  }
} else {
  set result [with_output_to_variable messages [list read_sdc $view]]
  foreach line [split "$result\n$messages" \n] {
    if {[regexp -nocase {warning|error} $line]} {
      problem "reading $view: $line"
    }
  }
}

# Clocks and case analysis
set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  lappend summary "CLOCK $clock [get_property [get_clocks $clock] period] [get_property [get_clocks $clock] is_propagated]"
}
set cases {}
set port_pins [[sta::top_instance] pin_iterator]
while {[$port_pins has_next]} {
  set pin [$port_pins next]
  if {[get_full_name $pin] in {scan_en test_mode}} {
    lappend cases "CASE [get_full_name $pin] [sta::pin_sim_logic_value $pin]"
  }
}
$port_pins finish
lappend summary {*}[lsort $cases]

# Worst port slack of each clock
# Late paths are judged at SS and early ones at FF. The clock and asynchronous reset pins
# carry no port delay; set_max_delay bounds the resets.
proc worst {paths} {
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}
if {$slacks_path ne ""} {
  set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] {^(clk|pclk|rst_n|presetn)$}]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set from [worst [find_timing_paths -from [get_ports $data_inputs] -to [get_clocks $clock] -path_delay $side -group_path_count 1]]
    set to [worst [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay $side -group_path_count 1]]
    lappend summary "SLACK $clock $side inputs $from outputs $to"
  }
}
foreach line $summary {
  puts "sdc: $line"
}

if {$source} {
  set stream [open $slacks_path w]
  puts $stream [join $summary \n]
  close $stream
  puts "sdc: wrote $slacks_path from $sdc_file"
  exit 0
}

# Expected clocks and case analysis of the mode
set period [expr {$mode eq "func" ? 909.0 : 10000.0}]
set held [expr {$mode eq "func" ? 0 : 1}]
set expected [list "CLOCK clk $period 1" "CLOCK pclk 10000.0 1" "CASE scan_en $held" "CASE test_mode $held"]
foreach line [lrange $summary 0 3] wanted $expected {
  lassign [split $line " "] kind name value propagated
  lassign [split $wanted " "] wanted_kind wanted_name wanted_value wanted_propagated
  if {$kind ne $wanted_kind || $name ne $wanted_name || ($kind eq "CLOCK" && (abs($value - $wanted_value) > 0.001 || $propagated != $wanted_propagated)) \
        || ($kind eq "CASE" && $value ne $wanted_value)} {
    problem "$line, the mode $mode wants $wanted"
  }
}

# Compare with the flow's own constraints
# The writer and this check read the same netlist and parasitics in the same tool, so both
# take the same reference register; the tolerance covers the 4-digit rounding of the view.
if {$slacks_path ne ""} {
  set tolerance 0.1
  set reference_lines [split [string trim [read_text $slacks_path]] \n]
  if {[llength $reference_lines] != [llength $summary]} {
    problem "[llength $summary] summary lines against [llength $reference_lines] from the flow's constraints"
  }
  foreach line $summary other $reference_lines {
    set words [split $line " "]
    set others [split $other " "]
    if {[lindex $words 0] eq "SLACK"} {
      foreach index {4 6} {
        set value [lindex $words $index]
        set reference [lindex $others $index]
        if {![string is double -strict $value] || ![string is double -strict $reference] || abs($value - $reference) > $tolerance} {
          problem "$line, the flow's constraints give $other"
        }
      }
    } elseif {$line ne $other} {
      problem "$line, the flow's constraints give $other"
    }
  }
}
finish "sdc $mode $corner" "[llength [split $text \n]] lines, $counted data ports with delays on both sides, [dict size $bounded] bound by set_max_delay; [join $summary {; }]"
