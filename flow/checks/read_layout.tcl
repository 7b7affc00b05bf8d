# Layout input of the checks

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow config.tcl]
set_thread_count [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 4}]

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

# Read a database or a DEF
# A DEF lets OpenROAD read a layout whose database it cannot open.
proc read_layout {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no layout $path"
  }
  switch -- [file extension $path] {
    .odb {
      read_db $path
    }
    .def {
      read_lef $::tech_lef
      foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
      }
      read_def $path
    }
    default {
      error "layout $path is neither .odb nor .def"
    }
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "layout $path holds no instance"
  }
  puts "read [llength [$block getInsts]] instances from $path"
  return $block
}

proc to_microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc master_area {block master} {
  return [expr {[to_microns $block [$master getWidth]] * [to_microns $block [$master getHeight]]}]
}

# Kinds of instance
# Taps count toward utilisation; fillers and decaps count nowhere.
proc instance_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP"} {
    return tap
  }
  if {$type in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    return filler
  }
  return standard
}

proc threshold_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
    return $tag
  }
  return ""
}

# Whether a pin's net is driven by a tie cell (TIEHI*, TIELO*): an unused spare's clock and SI
# pins are, and the clock report and the floorplan check leave such spares out
proc tie_driven {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
