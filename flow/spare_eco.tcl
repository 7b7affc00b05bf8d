# Metal-only ECO on the final database, with the spare cells of the base layers
#
# Reads the routed database in IN and a patch file in PATCH, connects spare cells as the patch
# says, routes the touched nets again and writes OUT with its DEF, GDS, netlists and SPEF, as
# the final stage does. No cell is created, removed, resized or moved: the stage compares every
# instance's master, place, orientation and status before and after, and fails on a difference.
#
# Patch file: one command a line; '#' starts a comment. Names are the database's, with or
# without the backslashes before brackets.
#   net NET                 a new signal net
#   disconnect INST/PIN     takes the pin off its net
#   connect INST/PIN NET    puts the pin on NET, an existing net or one from a 'net' line.
#                           A spare's input comes off its tie net first, and a spare's output
#                           off its open net. On a cell that is not a spare, only a pin that
#                           this patch disconnected may be connected again (a load moved to
#                           a new driver).
#   clock INST              a spare flop's CLK (or a spare ICG's CLK) on the clk tree net that
#                           its measured delay calls for (see 'Clock taps' below)
#   scan INST after FLOP    stitches a spare flop into FLOP's scan chain, right after FLOP
#   unscanned INST          lists a used spare flop as on no chain, in the stage's report
# The stage applies net, disconnect and connect lines in order, then clock lines, then scan
# lines. It refuses the patch (error, non-zero exit, nothing written) where it names a
# missing cell, pin or net, a new net that exists already, a spare that is already used, a
# connect on a cell that is not a spare (spare_*) other than a moved load, a clock, scan or
# unscanned line on a cell that is not a spare flop (or ICG for clock), a used spare flop
# with no clock line or with neither a scan nor an unscanned line, a new net without exactly
# one driver or without a load, or an input of an edited cell left without a net.
# ECO_CHECK_ONLY=1 stops after the edits and their checks, before routing, and writes nothing.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source [file join $project_root flow corners.tcl]
source [file join $project_root tools layout.tcl]
source [file join $project_root flow detailed_route.tcl]
source [file join $project_root flow final_views.tcl]

# Layers that the stage may change
# The touched nets are routed on M2 to M4 alone (set_net_routing) and reach their pins on M1,
# so that M5 and above, with the power straps and the clock trunk, keep their masks. The router
# may still move a neighbouring wire to make way, and a net rerouted after DRT-1231 keeps no
# range: the sign-off configuration of the variant (signoff/afbin_eco.toml) holds every other
# layer from V4 up under [frozen] layers, and its frozen check is the judge. Run r16_eco_trial
# with all of M1 to M7 free put one via of a touched net on V4 and M5.
set eco_route_layers M2-M4
set eco_layers {M1 V1 M2 V2 M3 V3 M4}
puts "ECO layers that may change: $eco_layers (touched nets routed on $eco_route_layers)"
# Detailed route calls while violations are left, as the ECO stage of the flow allows
set eco_route_calls 4
# Further routes after DRT-1231 on nets that were not touched
set eco_access_retries 2
# Clock taps: a tree net's driver must lie within this Manhattan distance of the spare (um),
# as the clock-tree stage's reach for the SRAM clock gates
set eco_clock_reach 25.0

set check_only [expr {[info exists ::env(ECO_CHECK_ONLY)] && $::env(ECO_CHECK_ONLY) eq "1"}]
set routed [stage_env IN]
set patch_path [stage_env PATCH]
if {![file isfile $patch_path]} {
  error "ECO: no patch file $patch_path"
}

# Refusals name the patch line
proc refuse {number line message} {
  error "ECO patch refused, line $number ($line): $message"
}

# Read the patch
set patch {}
set stream [open $patch_path r]
set number 0
while {[gets $stream text] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $text ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set command [lindex $words 0]
  set shapes {net 2 disconnect 2 connect 3 clock 2 unscanned 2 scan 4}
  if {![dict exists $shapes $command]} {
    refuse $number $line "unknown command $command"
  }
  if {[llength $words] != [dict get $shapes $command] || ($command eq "scan" && [lindex $words 2] ne "after")} {
    refuse $number $line "wrong form; see the head of flow/spare_eco.tcl"
  }
  lappend patch [list $number $line $words]
}
close $stream
if {[llength $patch] == 0} {
  error "ECO: the patch file $patch_path holds no command"
}
puts "ECO patch $patch_path: [llength $patch] commands"

# Read the routed design at SS and FF
set ::clock_tree_built 1
load_stage_corners $routed
set_layers

# Names
# A database name keeps the netlist's backslash before a bracket.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ ""} $name]]
}
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [escaped $name]]
  }
  return $inst
}
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet [escaped $name]]
  }
  return $net
}
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}
proc is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}
proc is_icg {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_input {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}
proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}
# A tie net: driven by a TIEHI or TIELO cell
proc is_tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[is_output $iterm] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# Loads of a net other than a given pin: input pins and output ports
proc load_count {net {except ""}} {
  set count 0
  foreach iterm [$net getITerms] {
    if {$iterm ne $except && [is_input $iterm]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}
proc driver_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
# An unused spare: every input on a tie net, every output open (no net, or a net with no load)
proc spare_state {inst} {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
    return tie
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    if {[is_input $iterm] && ($net eq "NULL" || ![is_tie_net $net])} {
      return "used: input [[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
    if {[is_output $iterm] && $net ne "NULL" && [load_count $net $iterm] > 0} {
      return "used: output [[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
  return unused
}
# INST/PIN of a patch line: the pin is after the last slash
proc find_pin {number line text} {
  set slash [string last / $text]
  if {$slash <= 0} {
    refuse $number $line "$text is not INST/PIN"
  }
  set inst_name [string range $text 0 [expr {$slash - 1}]]
  set pin_name [string range $text [expr {$slash + 1}] end]
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    refuse $number $line "no cell $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    refuse $number $line "cell [$inst getName] ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  return $iterm
}
proc spare_of {number line name kinds} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    refuse $number $line "no cell $name"
  }
  if {![is_spare $inst]} {
    refuse $number $line "[$inst getName] is not a spare (spare_*)"
  }
  set kind [expr {[is_flop $inst] ? "flop" : ([is_icg $inst] ? "icg" : "gate")}]
  if {$kind ni $kinds} {
    refuse $number $line "[$inst getName] ([[$inst getMaster] getName]) is no spare [join $kinds { or }]"
  }
  return $inst
}

# Check the patch against the database before any edit
# Each spare that the patch names must be unused now. Nets must exist or come from a net line
# above; a cell that is not a spare takes a connect only on a pin that a disconnect above
# freed.
set new_nets [dict create]
set freed [dict create]
set named_spares [dict create]
foreach entry $patch {
  lassign $entry number line words
  set command [lindex $words 0]
  set spares {}
  switch -- $command {
    net {
      set name [lindex $words 1]
      if {[find_net $name] ne "NULL" || [dict exists $new_nets $name]} {
        refuse $number $line "net $name exists already"
      }
      dict set new_nets $name 1
    }
    disconnect {
      set iterm [find_pin $number $line [lindex $words 1]]
      if {[$iterm getNet] eq "NULL"} {
        refuse $number $line "[$iterm getName] is on no net"
      }
      dict set freed [$iterm getName] 1
      if {[is_spare [$iterm getInst]]} {
        lappend spares [$iterm getInst]
      }
    }
    connect {
      # The cell is judged before its pin, so that a base cell is refused as such
      set text [lindex $words 1]
      set slash [string last / $text]
      set inst [find_inst [string range $text 0 [expr {$slash - 1}]]]
      if {$slash > 0 && $inst ne "NULL" && ![is_spare $inst] \
          && ![dict exists $freed "[$inst getName]/[string range $text [expr {$slash + 1}] end]"]} {
        refuse $number $line "[$inst getName] is not a spare (spare_*); a cell of the base design takes a connect only on an input that a disconnect above freed"
      }
      set iterm [find_pin $number $line $text]
      if {![is_spare $inst] && ![is_input $iterm]} {
        refuse $number $line "[$iterm getName] is an output of a cell that is not a spare (spare_*)"
      }
      set name [lindex $words 2]
      if {![dict exists $new_nets $name] && [find_net $name] eq "NULL"} {
        refuse $number $line "no net $name"
      }
      if {[is_spare $inst]} {
        lappend spares $inst
      }
      dict unset freed [$iterm getName]
    }
    clock {
      lappend spares [spare_of $number $line [lindex $words 1] {flop icg}]
    }
    scan {
      lappend spares [spare_of $number $line [lindex $words 1] {flop}]
      set flop [find_inst [lindex $words 3]]
      if {$flop eq "NULL" || ![is_flop $flop]} {
        refuse $number $line "no scan flop [lindex $words 3]"
      }
    }
    unscanned {
      lappend spares [spare_of $number $line [lindex $words 1] {flop}]
    }
  }
  foreach inst $spares {
    if {![dict exists $named_spares [$inst getName]]} {
      set state [spare_state $inst]
      if {$state ne "unused" && $state ne "tie"} {
        refuse $number $line "spare [$inst getName] is already $state"
      }
      dict set named_spares [$inst getName] $inst
    }
  }
}
puts "ECO patch checked: [dict size $named_spares] spares named, [dict size $new_nets] new nets"

# Note every cell's master, place, orientation and status
proc cell_places {} {
  set places [dict create]
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set places_before [cell_places]

# Timing before the edits, on the final stage's extracted wires
# A clock line measures the tree on them; a check-only run without one skips the timer.
set spef_in [file rootname $routed].spef
set has_clock [llength [lsearch -all -index {2 0} $patch clock]]
if {!$check_only || $has_clock} {
  if {![file exists $spef_in]} {
    error "ECO: no extracted wires $spef_in beside $routed"
  }
  read_spef -corner slow $spef_in
  read_spef -corner fast $spef_in
}
if {!$check_only} {
  lassign [report_clock_tree spare_eco_before clk] clock_low_before clock_high_before
  report_stage spare_eco_before
  report_hold spare_eco_before
  set setup_before [sta::worst_slack -max]
  set hold_before [sta::worst_slack -min]
}

# Loads that the patch moves: their slack before and after
proc pin_slacks {iterm} {
  set pin [sta::find_pin [$iterm getName]]
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set moved_loads [dict create]
foreach entry $patch {
  lassign $entry number line words
  if {[lindex $words 0] eq "disconnect"} {
    set iterm [find_pin $number $line [lindex $words 1]]
    if {![is_spare [$iterm getInst]] && [is_input $iterm]} {
      dict set moved_loads [$iterm getName] [list $iterm {*}[expr {$check_only ? {} : [pin_slacks $iterm]}]]
    }
  }
}

# Lift dont_touch from the named spares
# A disconnect or connect on a dont_touch cell stops with ODB-0370 or ODB-0369.
set lifted_cells {}
dict for {name inst} $named_spares {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted_cells $inst
  }
}
puts "ECO dont_touch lifted from [llength $lifted_cells] of [dict size $named_spares] named spares"

# Edits
set touched [dict create]
set lifted_nets {}
set ::edit_log {}
proc touch {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  dict set ::touched [$net getName] $net
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::lifted_nets $net
  }
}
proc take_off {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
    lappend ::edit_log "disconnect [$iterm getName] from [$net getName]"
  }
}
proc put_on {iterm net} {
  touch $net
  $iterm connect $net
  lappend ::edit_log "connect [$iterm getName] to [$net getName]"
}

global_route -start_incremental

# Nets, disconnects and connects, in order
foreach entry $patch {
  lassign $entry number line words
  switch -- [lindex $words 0] {
    net {
      set net [odb::dbNet_create [block] [lindex $words 1]]
      $net setSigType SIGNAL
      lappend ::edit_log "net [$net getName]"
    }
    disconnect {
      take_off [find_pin $number $line [lindex $words 1]]
    }
    connect {
      set iterm [find_pin $number $line [lindex $words 1]]
      set net [find_net [lindex $words 2]]
      if {[$iterm getNet] ne "NULL"} {
        # A spare's tie input or open output; the base design's pins were freed above
        take_off $iterm
      }
      put_on $iterm $net
    }
  }
}

# Clock taps
# As the clock-tree stage hangs the SRAM clock gates: the tree is timed at SS on the extracted
# wires, and the mean register arrival is the aim. A flop goes on the leaf net (a net of the
# ungated tree that reaches registers) whose register arrival lies nearest the aim. A gate
# goes on a net above the leaves, the one whose arrival plus the gate's delay lies nearest the
# aim: the delay is first taken as a leaf's, then measured at the gate's registers once it is
# on the tree, and the net chosen again. For a flop only nets whose driver lies within
# eco_clock_reach of the spare count; for a gate, distance beyond the reach costs 1 ps a micron.
proc tree_cell {master_name} {
  return [regexp {^(BUF|INV|HB)} $master_name]
}
proc clock_tree_nets {} {
  set root [[[block] findBTerm clk] getNet]
  set leaves {}
  set uppers {}
  set leaf_parents [dict create]
  set leaf_delays {}
  set branch {}
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    set driver ""
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        set driver $iterm
        continue
      }
      if {![is_input $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[tree_cell $master_name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
        }
      } elseif {![is_icg $inst] && ![[$inst getMaster] isBlock] && ![is_spare $inst]} {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "" && [get_property $pin is_register_clock]} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
      }
    }
    if {$driver eq "" || $inverted} {
      continue
    }
    set driver_arrival [get_property [sta::find_pin [$driver getName]] arrival_max_rise]
    lassign [[$driver getInst] getLocation] x y
    if {[llength $arrivals] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      lappend leaves [list $net $mean $x $y]
      dict set leaf_parents [$driver getInst] 1
      foreach iterm [[$driver getInst] getITerms] {
        if {[is_input $iterm] && [$iterm getNet] ne "NULL"} {
          lappend leaf_delays [expr {[tcl::mathfunc::max {*}$arrivals] \
            - [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]}]
        }
      }
    } else {
      lappend branch [list $net $driver_arrival $x $y]
    }
  }
  foreach entry $branch {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[is_input $iterm] && [dict exists $leaf_parents [$iterm getInst]]} {
        lappend uppers $entry
        break
      }
    }
  }
  if {[llength $leaves] == 0 || [llength $leaf_delays] == 0} {
    error "ECO: the clk tree has no ungated leaf"
  }
  return [list $leaves $uppers [expr {[tcl::mathop::+ {*}$leaf_delays] / [llength $leaf_delays]}]]
}
# A flop takes only nets within the reach. A gate stands where it is, as the SRAM gates stand at
# their pins, so as in the clock-tree stage each micron of the driver's distance beyond the
# reach counts as 1 ps of error: the nets above the leaves are few (30 in run r16_eco_trial).
proc nearest_tree_net {candidates inst delay aim {beyond_reach skip}} {
  lassign [$inst getLocation] sx sy
  set best ""
  set best_cost 1e18
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set length [microns [expr {abs($x - $sx) + abs($y - $sy)}]]
    if {$length > $::eco_clock_reach && $beyond_reach eq "skip"} {
      continue
    }
    set cost [expr {abs($arrival + $delay - $aim) + max(0.0, $length - $::eco_clock_reach)}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $length]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error [format "ECO: no clk tree net has its driver within %.1f um of %s" $::eco_clock_reach [$inst getName]]
  }
  return $best
}
# A spare ICG's test enable follows the nearest clock gate of the design, on scan_en's tree
proc nearest_gate_enable {inst} {
  lassign [$inst getLocation] sx sy
  set best ""
  set best_length 1e18
  foreach other [[block] getInsts] {
    if {![is_icg $other] || [is_spare $other]} {
      continue
    }
    set net [[$other findITerm SE] getNet]
    if {$net eq "NULL" || [is_tie_net $net]} {
      continue
    }
    lassign [$other getLocation] x y
    set length [expr {abs($x - $sx) + abs($y - $sy)}]
    if {$length < $best_length} {
      set best $net
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "ECO: no clock gate of the design has its SE on a net, for [$inst getName]"
  }
  return $best
}
set clock_lines [lsearch -all -inline -index {2 0} $patch clock]
set clock_taps {}
if {[llength $clock_lines] > 0} {
  set flop_arrivals {}
  foreach sink [clock_sinks clk] {
    lassign $sink pin group
    if {[string match "flops *" $group] && ![string match spare_* [get_full_name $pin]]} {
      lappend flop_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set aim [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  lassign [clock_tree_nets] leaf_nets upper_nets leaf_delay
  puts [format "ECO mean register clock arrival %.1f ps at SS; %d leaf nets, %d nets above them, leaf delay %.1f ps" \
    $aim [llength $leaf_nets] [llength $upper_nets] $leaf_delay]
  foreach entry $clock_lines {
    lassign $entry number line words
    set inst [find_inst [lindex $words 1]]
    set input [$inst findITerm CLK]
    if {[is_flop $inst]} {
      lassign [nearest_tree_net $leaf_nets $inst 0.0 $aim] net arrival length
      take_off $input
      put_on $input $net
      set measured [get_property [sta::find_pin [$input getName]] arrival_max_rise]
      set line_text [format "clock %s/CLK on leaf net %s, driver %.1f um away: register arrival %.1f ps, aim %.1f ps, CLK %.1f ps at SS on the wires before the route" \
        [$inst getName] [$net getName] $length $arrival $aim $measured]
    } else {
      lassign [nearest_tree_net $upper_nets $inst $leaf_delay $aim cost] net arrival length
      take_off $input
      put_on $input $net
      set enable [$inst findITerm SE]
      take_off $enable
      put_on $enable [nearest_gate_enable $inst]
      # Measure the gate's delay at its registers and choose again
      set clock_arrival [get_property [sta::find_pin [$input getName]] arrival_max_rise]
      set behind {}
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
          if {[is_input $iterm]} {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
              lappend behind [get_property $pin arrival_max_rise]
            }
          }
        }
      }
      set delay $leaf_delay
      if {[llength $behind] > 0} {
        set delay [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - $clock_arrival}]
        lassign [nearest_tree_net $upper_nets $inst $delay $aim cost] better arrival length
        if {$better ne $net} {
          take_off $input
          put_on $input $better
          set net $better
        }
      }
      set line_text [format "clock %s/CLK on %s, driver %.1f um away: arrival %.1f ps, gate delay %.1f ps (%s), %.1f ps expected, aim %.1f ps at SS" \
        [$inst getName] [$net getName] $length $arrival $delay [expr {[llength $behind] ? "measured" : "a leaf's"}] \
        [expr {$arrival + $delay}] $aim]
    }
    lappend clock_taps [list $inst $line_text]
    puts "ECO $line_text"
  }
}

# Scan stitches
# The flop's successor on its chain is the scan input (or scan output port) that its QN
# reaches through buffers, as the stitch traces chains. The spare takes that input's net on
# its SI, so hold cells on the way stay in front of it, and its QN then feeds the successor.
# Its SE joins FLOP's scan enable net.
proc chain_successor {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
    set following {}
    set found {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $current]
        }
      }
      foreach iterm [$current getITerms] {
        if {![is_input $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list pin $iterm $current]
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          set output [$inst getFirstOutput]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend following [$output getNet]
          }
        }
      }
    }
    if {[llength $found] == 1} {
      return [lindex $found 0]
    }
    if {[llength $found] > 1} {
      error "ECO: the scan output of [$flop getName] reaches [llength $found] scan inputs"
    }
    set frontier $following
  }
  return ""
}
set scan_lines [lsearch -all -inline -index {2 0} $patch scan]
set stitches {}
foreach entry $scan_lines {
  lassign $entry number line words
  set inst [find_inst [lindex $words 1]]
  set flop [find_inst [lindex $words 3]]
  set successor [chain_successor $flop]
  if {$successor eq ""} {
    refuse $number $line "the scan output of [$flop getName] reaches no scan input or scan_out port"
  }
  lassign $successor kind term net
  set output [$inst findITerm QN]
  set chain_net [$output getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create [block] "[$inst getName]_scan_out"]
    $chain_net setSigType SIGNAL
    put_on $output $chain_net
  }
  set scan_input [$inst findITerm SI]
  take_off $scan_input
  put_on $scan_input $net
  if {$kind eq "pin"} {
    take_off $term
    put_on $term $chain_net
    set after [[$term getInst] getName]
  } else {
    touch $net
    $term disconnect
    $term connect $chain_net
    touch $chain_net
    lappend ::edit_log "connect port [$term getName] to [$chain_net getName]"
    set after [$term getName]
  }
  set enable [$inst findITerm SE]
  take_off $enable
  put_on $enable [[$flop findITerm SE] getNet]
  lappend stitches [list [$flop getName] [$inst getName] $after]
  puts "ECO scan: [$inst getName] stitched after [$flop getName], before $after"
}
set unscanned [lmap entry [lsearch -all -inline -index {2 0} $patch unscanned] {lindex $entry 2 1}]

# Check the edits
# Every input of an edited cell is on a net; every new or touched net that has pins has one
# driver and a load; a used spare flop has a clock line and is scanned or listed unscanned.
set edited_cells [dict create]
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    dict set edited_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}
dict for {name inst} $named_spares {
  dict set edited_cells $name $inst
}
dict for {name inst} $edited_cells {
  foreach iterm [$inst getITerms] {
    if {[is_input $iterm] && ![$iterm isSpecial] && [$iterm getNet] eq "NULL"} {
      error "ECO patch refused: input [$iterm getName] is left on no net"
    }
  }
}
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[dict exists $new_nets $name]} {
      error "ECO patch refused: new net $name has no pin"
    }
    continue
  }
  if {[driver_count $net] != 1} {
    error "ECO patch refused: net $name has [driver_count $net] drivers"
  }
  if {[load_count $net] == 0 && ![is_tie_net $net]} {
    error "ECO patch refused: net $name has no load"
  }
}
set scanned [lmap stitch $stitches {lindex $stitch 1}]
set clocked [lmap tap $clock_taps {[lindex $tap 0] getName}]
dict for {name inst} $named_spares {
  if {![is_flop $inst] || [spare_state $inst] eq "unused"} {
    continue
  }
  if {$name ni $clocked} {
    error "ECO patch refused: used spare flop $name has no clock line"
  }
  if {$name ni $scanned && [lsearch -exact [lmap u $unscanned {[find_inst $u] getName}] $name] < 0} {
    error "ECO patch refused: used spare flop $name is neither scanned nor listed unscanned"
  }
}
foreach line $::edit_log {
  puts "ECO edit: $line"
}
puts "ECO [llength $::edit_log] edits, [dict size $touched] nets touched"
if {$check_only} {
  puts "ECO patch accepted (check only): nothing routed or written"
  exit 0
}

# Route the touched nets again
# Each touched net loses its wire; the incremental global route gives it new guides, and the
# detailed route goes on from every other wire.
set route_started [clock seconds]
set_net_routing -layers $eco_route_layers [lmap net [dict values $touched] {$net getName}]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# DRT-1231 (a pin without access point) can stop the router on nets that were not touched.
# Their wires go too, and the router runs again.
set drc_report [file join [stage_dir] reports spare_eco_drc.rpt]
file mkdir [file dirname $drc_report]
set rerouted [dict create {*}[dict get $touched]]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {route_in_detail ECO $drc_report $eco_route_calls} result options]} {
    set drc_count $result
    break
  }
  if {![string match *DRT-1231* $result] || $attempt >= $eco_access_retries} {
    error $result [dict get $options -errorinfo]
  }
  set named {}
  foreach word [regexp -all -inline {[^\s,;:()'"]+} $result] {
    set net [find_net $word]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend named $net
    }
  }
  if {[llength $named] == 0} {
    error $result [dict get $options -errorinfo]
  }
  puts "ECO DRT-1231 on [llength $named] nets; their wires go and the router runs again"
  global_route -start_incremental
  foreach net $named {
    dict set rerouted [$net getName] $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
set route_seconds [expr {[clock seconds] - $route_started}]
puts "ECO routed [dict size $rerouted] nets in $route_seconds s: $drc_count router violations"
if {$drc_count > 0} {
  error "ECO: $drc_count router violations left, see $drc_report"
}

# Hold dont_touch again where it was
foreach inst $lifted_cells {
  $inst setDoNotTouch 1
}
foreach net $lifted_nets {
  $net setDoNotTouch 1
}

# Keep every base-layer cell and place
set places_after [cell_places]
set differences {}
dict for {name value} $places_before {
  if {![dict exists $places_after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $places_after $name] ne $value} {
    lappend differences "$name: $value, now [dict get $places_after $name]"
  }
}
dict for {name value} $places_after {
  if {![dict exists $places_before $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences] > 0} {
  error "ECO: [llength $differences] cells differ from the start, such as [lrange $differences 0 4]"
}
puts "ECO base layers kept: [dict size $places_after] cells with their masters, places, orientations and status"

# Write the database, the DEF, the netlists and the GDS, as the final stage does
set def [save_stage]
write_final_views $def

# Scan chain list of the variant
# The placement stage's list, with each stitched spare after its flop; the scan flush reads it.
set chains_in [file join [file dirname [file normalize $routed]] reports scan_chains.txt]
set chains_out [file join [stage_dir] reports scan_chains.txt]
if {[file exists $chains_in]} {
  set stream [open $chains_in r]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  foreach stitch $stitches {
    lassign $stitch flop spare after
    set at [lsearch -exact $lines "  $flop"]
    if {$at < 0} {
      error "ECO: $flop is on no chain of $chains_in"
    }
    set lines [linsert $lines [expr {$at + 1}] "  $spare"]
    for {set head $at} {$head >= 0 && ![string match "chain *" [lindex $lines $head]]} {incr head -1} {}
    set fields [lindex $lines $head]
    lset lines $head [lreplace $fields end end [expr {[lindex $fields end] + 1}]]
  }
  set stream [open $chains_out w]
  puts $stream [join $lines "\n"]
  close $stream
  puts "wrote $chains_out ([llength $stitches] flops stitched)"
} else {
  puts "ECO warning: no chain list $chains_in; $chains_out not written"
}

# Time on extracted wires
set spef [file rootname [stage_env OUT]].spef
extract_wires [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
lassign [report_clock_tree spare_eco clk] clock_low clock_high
report_clock_tree spare_eco pclk
report_stage spare_eco
report_hold spare_eco
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set moved_lines {}
dict for {name before} $moved_loads {
  lassign $before iterm setup_pin_before hold_pin_before
  lassign [pin_slacks $iterm] setup_pin hold_pin
  lappend moved_lines [format "moved load %s: setup slack %.1f ps before, %.1f ps after at SS; hold slack %.1f ps before, %.1f ps after at FF" \
    $name $setup_pin_before $setup_pin $hold_pin_before $hold_pin]
}
foreach tap $clock_taps {
  lassign $tap inst text
  puts [format "ECO %s/CLK arrives at %.1f ps at SS on the extracted wires" [$inst getName] \
    [get_property [sta::find_pin [[$inst findITerm CLK] getName]] arrival_max_rise]]
}

# Stage report
set lines {}
lappend lines "spare ECO of $routed with $patch_path"
lappend lines "layers that may change: $eco_layers (touched nets routed on $eco_route_layers)"
lappend lines "spares used: [lsort [dict keys $named_spares]]"
lappend lines "dont_touch lifted and set again: [llength $lifted_cells] cells, [llength $lifted_nets] nets"
foreach line $::edit_log {
  lappend lines "edit: $line"
}
foreach tap $clock_taps {
  lappend lines [lindex $tap 1]
}
foreach stitch $stitches {
  lappend lines "scan: [lindex $stitch 1] after [lindex $stitch 0], before [lindex $stitch 2]"
}
foreach name $unscanned {
  lappend lines "unscanned: [[find_inst $name] getName]"
}
lappend lines "nets touched: [dict size $touched]; nets routed again: [dict size $rerouted] ([join [lsort [dict keys $rerouted]] {, }])"
lappend lines "route: $route_seconds s, $drc_count router violations"
lappend lines "cells: [dict size $places_after], every master, place, orientation and status as at the start"
lappend lines [format "setup WNS at SS: %.1f ps before, %.1f ps after" $setup_before $setup_after]
lappend lines [format "hold WNS at FF: %.1f ps before, %.1f ps after" $hold_before $hold_after]
lappend lines {*}$moved_lines
lappend lines [format "clk skew at SS (flops and SRAM pins, with the 5 %% late derate): %.1f ps before, %.1f ps after" \
  [expr {$clock_high_before - $clock_low_before}] [expr {$clock_high - $clock_low}]]
set report [file join [stage_dir] reports spare_eco.rpt]
set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
foreach line $lines {
  puts "ECO $line"
}
