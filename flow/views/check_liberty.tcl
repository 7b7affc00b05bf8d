# Read back the timing models

source [file join [file dirname [file normalize [info script]]] check_common.tcl]
set facts [read_facts [check_env FACTS]]
set models {}
foreach corner {SS FF TT} {
  dict set models $corner [check_input [check_env MODEL_$corner]]
}

# Operating conditions of a Liberty file
proc nominal {path} {
  if {[file extension $path] eq ".gz"} {
    set stream [open "|gzip -dc $path"]
  } else {
    set stream [open $path]
  }
  set text [read $stream 20000]
  catch {close $stream}
  set values {}
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> value]} {
      check_fail "no $key in $path"
    }
    lappend values [format %.3f $value]
  }
  return $values
}

# Latest clock tree delay of a clock pin, from the cell's own tables
proc tree_delay {text clock} {
  if {![regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}\n" $text -> body]} {
    return ""
  }
  if {![regexp {timing_type : max_clock_tree_path;.*?cell_rise\([^)]*\) \{\s*values\("([^"]*)"} $body -> values]} {
    return ""
  }
  return [tcl::mathfunc::max {*}[split $values ,]]
}

set ports [dict get $facts ports]
set tree {}
foreach corner {SS FF TT} {
  set path [dict get $models $corner]
  set library ${design}_$corner
  set result [with_output_to_variable messages [list read_liberty $path]]
  foreach line [split "$result\n$messages" \n] {
    if {[regexp -nocase {warning|error} $line]} {
      problem "$corner: reading $path: $line"
    }
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    problem "$corner: $path has no cell $library/$design"
    continue
  }

  # Ports and directions
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    set name [get_name $pin]
    if {[string first \[ $name] < 0 && [llength [get_lib_pins -quiet $library/$design/$name\[*\]]] > 0} {
      continue
    }
    dict set pins $name [get_property $pin direction]
  }
  dict for {name fields} $ports {
    lassign $fields direction use
    if {$use ne "SIGNAL"} {
      continue
    }
    if {![dict exists $pins $name]} {
      problem "$corner: no pin $name"
      continue
    }
    if {[dict get $pins $name] ne [string tolower $direction]} {
      problem "$corner: pin $name is [dict get $pins $name], the layout's port $direction"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      problem "$corner: pin $name is no port of the layout"
    }
  }

  # Arcs by port
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    # Clock tree arcs have no related pin.
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
    dict lappend roles [get_name [$arc_set to]] "$from_name [$arc_set role]"
  }
  set checked 0
  set driven 0
  set unconnected {}
  dict for {name fields} $ports {
    lassign $fields direction use connections
    if {$use ne "SIGNAL" || ![regexp {^(geo|rast|apb)_} $name]} {
      continue
    }
    # An input that the layout leaves unconnected has no path to check.
    if {$connections == 0} {
      lappend unconnected $name
      continue
    }
    set arcs [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "INPUT"} {
      foreach role {setup hold} {
        if {[lsearch -glob $arcs "* $role"] < 0} {
          problem "$corner: input $name has no $role check"
        }
      }
      incr checked
    } else {
      if {[lsearch -glob $arcs "* Reg Clk to Q"] < 0} {
        problem "$corner: output $name has no clock-to-output arc"
      }
      incr driven
    }
  }

  # Operating conditions and clock tree
  # A model written with another corner's libraries loaded carries that corner's conditions.
  set kit_lib [lsearch -inline [corner_libs $corner] *INVBUF_RVT*]
  set kit [nominal $kit_lib]
  set own [nominal $path]
  if {$own ne $kit} {
    problem "$corner: voltage and temperature $own, the kit's $corner library has $kit"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  foreach clock {clk pclk} {
    set delay [tree_delay $text $clock]
    if {$delay eq ""} {
      problem "$corner: no clock tree delay on $clock"
      continue
    }
    dict set tree $clock $corner $delay
  }
  puts [format "liberty: %s: %d pins, %d arc sets, %d data inputs with setup and hold (unconnected: %s), %d outputs with clock-to-output arcs, %s V %s C, clk tree up to %s ps" \
    $corner [dict size $pins] [llength [$cell timing_arc_sets]] $checked [join $unconnected " "] $driven {*}$own \
    [expr {[dict exists $tree clk $corner] ? [dict get $tree clk $corner] : "none"}]]
}

# Clock tree delays by corner
dict for {clock delays} $tree {
  if {[dict size $delays] == 3 && !([dict get $delays FF] < [dict get $delays TT] && [dict get $delays TT] < [dict get $delays SS])} {
    problem "$clock tree delay FF [dict get $delays FF], TT [dict get $delays TT], SS [dict get $delays SS] ps is not in corner order"
  }
}
finish liberty "3 models; [join [lmap {clock delays} $tree {format "%s tree up to %s ps" $clock [join [lmap {corner delay} $delays {format "%s %s" $delay $corner}] ", "]}] {; }]"
