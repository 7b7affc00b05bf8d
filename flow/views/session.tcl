# Hand-off view sessions

source [file join [file dirname [file dirname [file normalize [info script]]]] common.tcl]

source [file join [file dirname [file normalize [info script]]] kit.tcl]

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
