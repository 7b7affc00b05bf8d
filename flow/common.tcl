# Shared stage steps

source [file join [file dirname [file normalize [info script]]] config.tcl]
set_thread_count $threads

proc stage_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  return $::env($name)
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Database of an earlier stage, with its constraints and wire values
proc load_stage {database} {
  read_kit
  read_db $database
  load_constraints
}

proc load_constraints {} {
  puts "constraints: $::sdc_file"
  read_sdc $::sdc_file
  source [file join $::platform_dir setRC.tcl]
  # The platform's clock wire value is fitted to lower layers; the trunk runs on M5.
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use_cells
}

# Database and DEF of this stage
proc save_stage {} {
  set database [stage_env OUT]
  if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    set def $::env(DEF)
  } else {
    set def [file rootname $database].def
  }
  file mkdir [file dirname $database]
  write_db $database
  write_def $def
  puts "wrote $database and $def"
  return $def
}

# Reports and pictures go beside the stage's database
proc stage_dir {} {
  return [file dirname [file normalize [stage_env OUT]]]
}

# Pictures are drawn by OpenROAD's own viewer from the DEF
proc draw_picture {def name view} {
  if {!$::pictures} {
    puts "picture $name left out (PICTURES=0)"
    return
  }
  set picture [file join [stage_dir] pictures $name.png]
  file mkdir [file dirname $picture]
  set log [file join [stage_dir] pictures $name.log]
  exec env QT_QPA_PLATFORM=offscreen DEF=$def PNG=$picture VIEW=$view THREADS=$::threads \
    openroad -no_splash -exit [file join $::project_root flow picture.tcl] > $log 2>@1
  if {![file exists $picture]} {
    error "no picture $picture, see $log"
  }
  puts "picture $picture"
}

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[block] getDbUnitsPerMicron]}]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    error "no master $name"
  }
  return $master
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc vt_of {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> tag]} {
    return $tag
  }
  return ""
}

# Utilisation, slack, worst paths, area and threshold mix of a stage
proc report_stage {name} {
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  set fill_area 0.0
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set fill_area [expr {$fill_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set physical_area [expr {$physical_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[vt_of [$master getName]] eq "SL"} {
        incr slvt
      }
    }
  }
  # Fill cells only take the space left over, so they count in no utilisation
  set utilisation [expr {($cell_area + $macro_area + $physical_area) / $core_area}]
  set density [expr {($cell_area + $physical_area) / ($core_area - $macro_area)}]
  set report [file join [stage_dir] reports $name.rpt]
  file mkdir [file dirname $report]
  set lines {}
  lappend lines "stage $name"
  lappend lines [format "utilisation %.1f %% of a %.0f um2 core (cells %.0f um2, macros %.0f um2, taps %.0f um2)" \
    [expr {100 * $utilisation}] $core_area $cell_area $macro_area $physical_area]
  lappend lines [format "cell density outside macros %.1f %%" [expr {100 * $density}]]
  lappend lines [format "fill %.0f um2" $fill_area]
  lappend lines [format "standard cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
  if {[llength [all_clocks]] > 0} {
    lappend lines [format "WNS %.1f ps, TNS %.1f ps at SS" [sta::worst_slack -max] [sta::total_negative_slack -max]]
  }
  foreach line $lines {
    puts "REPORT $line"
  }
  set stream [open $report w]
  puts $stream [join $lines "\n"]
  close $stream
  if {[llength [all_clocks]] > 0} {
    puts "REPORT worst paths"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay max -group_path_count 3 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > [file join [stage_dir] reports $name.paths]
  }
}
