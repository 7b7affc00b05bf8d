# Power of one bench run at TT

source [file join [file dirname [file dirname [file normalize [info script]]]] checks read_layout.tcl]
set layout [check_env LAYOUT]
set spef [check_env SPEF]
set saif [check_env SAIF]
set scope [check_env SAIF_SCOPE]
set out_dir [check_env OUT_DIR]
set least_annotated_pct [check_env LEAST_ANNOTATED_PCT]
set block [read_layout $layout]

# Libraries at TT
# The SRAM macros have one typical view.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]]]
    if {[llength $found] != 1} {
      error "[llength $found] $group $vt libraries at TT in $lib_dir, not one"
    }
    read_liberty [lindex $found 0]
  }
  read_liberty [file join $lib_dir asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
}
foreach master $macro_masters {
  read_liberty [file join $lib_dir $master.lib]
}

# Port drivers and loads of the functional constraints
# The clocks come off again: the tool gives a pin of a clock network its clock's ideal rate and
# drops the simulated one, which would hide every stopped clock behind a gate.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
delete_clock [all_clocks]

# Parasitics of the layout
if {![file isfile $spef]} {
  error "no SPEF $spef"
}
read_spef $spef

# Activity of the run
puts "power: reading $saif under scope $scope"
read_saif -scope $scope $saif

# Instance power and the activity that it was computed with
# Pins of cells without Liberty (fill, taps) draw nothing and are not counted. The activity
# table closes with its line count, so a table cut short is seen.
file mkdir [file join $out_dir power] [file join $out_dir activity]
set table [open [file join $out_dir power instances.tsv] w]
set activity [open [file join $out_dir activity activity.tsv] w]
set left [open [file join $out_dir power unannotated.txt] w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
puts $activity "pin\ttoggles_per_s\tduty\torigin"
set scene [sta::cmd_scene]
set pins 0
set annotated 0
set lines 0
set sum {0.0 0.0 0.0 0.0}
proc plain {name} {
  return [string map {\\ {}} $name]
}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    puts $activity [join [list [plain [get_full_name $port]] {*}[get_property $port activity]] \t]
    incr lines
  }
}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  puts $table [join [list [plain [get_full_name $inst]] $cell {*}$power] \t]
  set sum [lmap total $sum part $power {expr {$total + $part}}]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set values [get_property $pin activity]
    set name [string map {/ .} [plain [get_full_name $pin]]]
    if {[lindex $values 2] eq "saif"} {
      incr annotated
    } else {
      puts $left "$name [lindex $values 2]"
    }
    puts $activity [join [list $name {*}$values] \t]
    incr lines
  }
}
puts $activity "end\t$lines"
close $table
close $activity
close $left

# Totals
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "POWER pins %d annotated %d share %.2f" $pins $annotated $share]
puts [format "POWER instances internal %.4f switching %.4f leakage %.4f total %.4f mW" \
  {*}[lmap part $sum {expr {$part * 1e3}}]]
if {$share < $least_annotated_pct} {
  error [format "activity covers %.2f%% of %d pins, under %s%%" $share $pins $least_annotated_pct]
}
puts "POWER DONE"
