# Hand-off view sessions

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

# Kit libraries of one corner
# Each slow file has a twin of the same release at the other corners; the macros have one
# typical view, which serves every corner.
proc corner_libs {corner} {
  if {$corner ni {SS FF TT}} {
    error "corner $corner is not SS, FF or TT"
  }
  set libs {}
  foreach lib $::slow_libs {
    set twin [string map [list _SS_ _${corner}_] $lib]
    if {![file exists $twin]} {
      error "no $corner library $twin"
    }
    lappend libs $twin
  }
  return $libs
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

proc read_input {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "no input $path"
  }
  return $path
}

# Physical-only masters: fillers, taps, end caps and decaps
proc is_physical_only {master} {
  if {[$master isBlock]} {
    return 0
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    return 1
  }
  return [string match DECAP* [$master getName]]
}

# Write text through a temporary file, so that a failed session leaves no view behind
proc write_text {path text} {
  file mkdir [file dirname $path]
  set stream [open $path.tmp w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $path.tmp $path
}
