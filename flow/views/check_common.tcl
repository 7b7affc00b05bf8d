# View checks in OpenROAD and OpenSTA

source [file join [file dirname [file dirname [file normalize [info script]]]] config.tcl]
if {[info commands set_thread_count] ne ""} {
  set_thread_count [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 4}]
}

proc check_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc check_input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    check_fail "no input $path"
  }
  return $path
}

proc check_fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

# Run a reading step; a view that does not read fails the check
proc must_read {what command} {
  if {[catch {uplevel 1 $command} error]} {
    check_fail "$what does not read: $error"
  }
}

# Problems are gathered, so that one run shows all of them
set problems {}
proc problem {message} {
  lappend ::problems $message
  if {[llength $::problems] <= 20} {
    puts "problem: $message"
  }
}

proc finish {name summary} {
  if {[llength $::problems] > 0} {
    puts "VIEWS FAIL: $name: [llength $::problems] problems; $summary"
    exit 1
  }
  puts "VIEWS PASS: $name: $summary"
}

source [file join [file dirname [file normalize [info script]]] kit.tcl]

# A kit file that is missing fails the check
rename corner_libs kit_corner_libs
proc corner_libs {corner} {
  if {[catch {kit_corner_libs $corner} libs]} {
    check_fail $libs
  }
  return $libs
}

proc um {value} {
  set block [ord::get_db_block]
  set units [expr {$block eq "NULL" ? [[ord::get_db_tech] getDbUnitsPerMicron] : [$block getDbUnitsPerMicron]}]
  return [format %.4f [expr {double($value) / $units}]]
}

proc master_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
    return physical
  }
  return logical
}

# Facts of the layout: die, ports with shapes, macros, masters
proc read_facts {path} {
  set stream [open [check_input $path]]
  set text [read $stream]
  close $stream
  set facts [dict create die {} ports {} shapes {} macros {} masters {}]
  set shapes {}
  foreach line [split $text \n] {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
      DIE {
        dict set facts die [lrange $fields 1 4]
      }
      PORT {
        dict set facts ports [lindex $fields 1] [lrange $fields 2 4]
      }
      SHAPE {
        dict lappend shapes [lindex $fields 1] [lrange $fields 2 6]
      }
      MACRO {
        dict lappend facts macros [lrange $fields 1 end]
      }
      MASTER {
        dict set facts masters [lindex $fields 1] [lrange $fields 2 5]
      }
      "" {
      }
      default {
        check_fail "unreadable fact in $path: $line"
      }
    }
  }
  dict set facts shapes $shapes
  if {[llength [dict get $facts die]] != 4 || [dict size [dict get $facts ports]] == 0 || [dict size [dict get $facts masters]] == 0} {
    check_fail "$path lacks the die, the ports or the masters"
  }
  return $facts
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}
