# Candidate nets for the neutral patch of run r16_eco_trial
#
# laypnr -exit runs/r16_eco_trial/pick_net.tcl, with LAYOUT (the final database) and SPEF
# (its extracted wires) set. A candidate is a signal net with one driver and one load, no
# clock or scan pin on it, setup slack at SS over min_slack at its load, and a spare cluster
# whose inv0 and inv1 are both unused within max_distance of the load. Prints the nearest
# candidates, then a patch for the first one.

source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] flow common.tcl]
source [file join $project_root flow corners.tcl]

set min_slack 100.0
set max_distance 6.0
set ::clock_tree_built 1
load_stage_corners [stage_env LAYOUT]
read_spef -corner slow [stage_env SPEF]
read_spef -corner fast [stage_env SPEF]

# Clusters whose two inverters are unused: inputs on the tie net, outputs open
proc open_output {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach other [$net getITerms] {
    if {$other ne $iterm} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}
set clusters {}
foreach inst [[block] getInsts] {
  if {![regexp {^(spare_c[0-9]+)_inv0$} [$inst getName] -> prefix]} {
    continue
  }
  set other [[block] findInst ${prefix}_inv1]
  set free 1
  foreach spare [list $inst $other] {
    if {$spare eq "NULL" || [[[$spare findITerm A] getNet] getName] ne "${prefix}_hi" || ![open_output [$spare findITerm Y]]} {
      set free 0
    }
  }
  if {$free} {
    lassign [$inst getLocation] x y
    lappend clusters [list $prefix [microns $x] [microns $y]]
  }
}
puts "PICK [llength $clusters] clusters with both inverters unused"

set candidates {}
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm $iterms {
    set io [[$iterm getMTerm] getIoType]
    if {$io eq "OUTPUT"} {
      set driver $iterm
    } elseif {$io eq "INPUT"} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  set load_inst [$load getInst]
  set driver_master [[[$driver getInst] getMaster] getName]
  set load_master [[$load_inst getMaster] getName]
  if {[string match spare_* [$load_inst getName]] || [string match spare_* [[$driver getInst] getName]]} {
    continue
  }
  if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {SI SE CLK ENA} \
      || [regexp {^(TIE|ICG|SDF|DFF|HB)} $driver_master] || [regexp {^(ICG|HB)} $load_master] \
      || [[$load_inst getMaster] isBlock] || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    continue
  }
  set x [microns $x]
  set y [microns $y]
  set best ""
  set best_distance 1e9
  foreach cluster $clusters {
    lassign $cluster prefix cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $prefix
      set best_distance $distance
    }
  }
  if {$best_distance > $max_distance} {
    continue
  }
  set pin [sta::find_pin [$load getName]]
  if {$pin eq "" || [llength [get_property $pin clocks]] > 0} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || $slack <= $min_slack || $slack > 1e6} {
    continue
  }
  lappend candidates [list [$net getName] [$load getName] $best $best_distance $slack [get_property $pin slack_min]]
}
set candidates [lsort -real -index 3 $candidates]
puts "PICK [llength $candidates] candidate nets"
foreach candidate [lrange $candidates 0 9] {
  lassign $candidate net load cluster distance slack hold
  puts [format "PICK %s load %s cluster %s %.1f um, setup slack %.1f ps at SS, hold slack %.1f ps" \
    $net $load $cluster $distance $slack $hold]
}
if {[llength $candidates] == 0} {
  error "no candidate net"
}
lassign [lindex $candidates 0] net load cluster distance slack hold
set slash [string last / $load]
puts "PATCH net eco_r16_a"
puts "PATCH net eco_r16_b"
puts "PATCH connect ${cluster}_inv0/A $net"
puts "PATCH connect ${cluster}_inv0/Y eco_r16_a"
puts "PATCH connect ${cluster}_inv1/A eco_r16_a"
puts "PATCH connect ${cluster}_inv1/Y eco_r16_b"
puts "PATCH disconnect $load"
puts "PATCH connect $load eco_r16_b"
