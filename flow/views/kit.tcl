# Kit views of the hand-off sessions and their checks
# The writers and the checks read the same LEF files and the same libraries of a corner.
# A missing file raises an error; a check turns it into its own failure (check_common.tcl).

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

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}
