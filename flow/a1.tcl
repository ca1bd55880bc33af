source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set out $env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# SIGN-OFF PARASITICS
foreach scene [get_scenes] {
  set name [get_property $scene name]
  read_spef -corner $name $env(SIGNOFF_PARASITICS)/[string toupper [lindex [split $name _] 0]].spef
}
set loop_before [report_loop $out/loop_before.rpt]
puts [format "a1: loop slack before the patch %.1f ps" $loop_before]
set critical_nets [critical_nets 150]
puts "a1: [dict size $critical_nets] nets with under 150 ps of setup slack"

# ESTIMATED SLACK OF A0
# Setup has no repair here, so the patch is judged before routing by the change it makes to each end's setup slack
# with estimated wires. The estimate is far from sign-off's on the loop's long nets, so each end is held to its own
# A0 figure under the same estimate.
estimate_parasitics -placement
set ends_a0 {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "direction == input"]] {
  set slack [get_property $pin slack_max]
  if {$slack ne ""} {
    dict set ends_a0 [get_full_name $pin] $slack
  }
}
puts "a1: [dict size $ends_a0] ends timed with estimated wires before the patch"

# STARTING STATE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set old_inputs {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set old_inputs [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
    }
  }
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [net_pins $net]
}

# FREE SPARES
# A spare is free while every input sits on a spare tie and its output is open; a spare flop's data pin is tied
# and its QN feeds the chain alone.
proc spare_type {inst} {
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "" type
  return $type
}
proc tied {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [string match spare_*_low_* [$net getName]]}
}
# Spares and their ties are untouchable, which also bars new connections, so they are freed for this session
# and held again before the database is written.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
# Spares next to a violation that an earlier route could not clear are passed by.
set avoided {}
if {[info exists env(AVOID)] && [file exists $env(AVOID)]} {
  set channel [open $env(AVOID)]
  foreach name [split [string trim [read $channel]] "\n"] {
    dict set avoided $name 1
  }
  close $channel
}
puts "a1: [dict size $avoided] spares passed by"
set free {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match spare_*_tie_* $name] || [dict exists $avoided $name]} continue
  set type [spare_type $inst]
  if {[string match SDFH* $type]} {
    if {![tied [$inst findITerm D]]} continue
  } else {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      } elseif {[$iterm isInputSignal] && ![tied $iterm]} {
        set open 0
      }
    }
    if {!$open} continue
  }
  dict lappend free $type $inst
}
set present {}
dict for {type insts} $free {
  dict set present $type [llength $insts]
}
puts "a1: free spares [lsort -stride 2 -index 0 $present]"

# PATCH
# The patch adds B0-style cells of spare types and rewires the changed registers. The cells it would sweep stay in
# place with their outputs open, since a metal change removes no cell.
set channel [open $env(PATCH_DIR)/patch.tcl]
set patch [read $channel]
close $channel
set sweep [string first "\n# SWEPT CELLS AND NETS" $patch]
if {$sweep < 0} {
  error "a1: the patch has no sweep section to leave out"
}
eval [string range $patch 0 $sweep]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}

# An A0 input that the patch took off its net and left open, on a gate that B0 sweeps, goes back to its old net.
set restored 0
dict for {key name} $old_inputs {
  lassign $key inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [$block findNet $name]
    incr restored
  }
}
puts "a1: $restored inputs of swept gates keep their nets"
puts "a1: the patch asks for [llength $added] cells"

# SPARE CHOICE
# Each new cell takes the nearest free spare of its type (a new flop a spare flop), nearest to the mean place of the
# placed cells that it already shares nets with. The cell with the most placed neighbors goes first, so the patch
# is laid from its ties to A0 outward.
proc placed_neighbors {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match spare_*_low_* [$net getName]]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}
proc take_spare {type x y} {
  global free
  if {![dict exists $free $type] || [llength [dict get $free $type]] == 0} {
    error "a1: FAIL no free spare of type $type is left"
  }
  set best -1
  set best_distance inf
  set k 0
  foreach spare [dict get $free $type] {
    lassign [$spare getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $k
      set best_distance $distance
    }
    incr k
  }
  set spare [lindex [dict get $free $type] $best]
  dict set free $type [lreplace [dict get $free $type] $best $best]
  return $spare
}

# A gate's pins move to the spare's pins of the same names; a flop keeps the spare's clock, scan input and enable,
# and the new flop's loads join the spare's QN, which still feeds the chain.
proc move_to_spare {inst spare} {
  set block [ord::get_db_block]
  set flop [string match DFF* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {$flop && $pin eq "CLK"} continue
    set target [$spare findITerm $pin]
    if {$target eq "NULL"} {
      error "a1: [$spare getName] has no pin $pin for [$inst getName]"
    }
    $iterm disconnect
    if {$flop && $pin eq "QN"} {
      set chain [$target getNet]
      foreach load [$net getITerms] {
        $load disconnect
        $load connect $chain
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      continue
    }
    if {[$target getNet] ne "NULL"} {
      $target disconnect
    }
    $target connect $net
  }
}

set mapping [open $out/spares_used.txt w]
set used {}
set waiting $added
while {[llength $waiting]} {
  set best ""
  set best_count 0
  foreach inst $waiting {
    set count [llength [placed_neighbors $inst]]
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "a1: [llength $waiting] patch cells meet no placed cell, such as [[lindex $waiting 0] getName]"
  }
  set x 0
  set y 0
  foreach place [placed_neighbors $best] {
    incr x [lindex $place 0]
    incr y [lindex $place 1]
  }
  set x [expr {$x / $best_count}]
  set y [expr {$y / $best_count}]
  set type [spare_type $best]
  set spare_kind [expr {[string match DFFHQN* $type] ? "SDFHx1" : $type}]
  set spare [take_spare $spare_kind $x $y]
  lassign [$spare getLocation] sx sy
  puts $mapping [format "%s %s %s %.1f" [$best getName] $type [$spare getName] \
    [ord::dbu_to_microns [expr {abs($sx - $x) + abs($sy - $y)}]]]
  set name [$best getName]
  move_to_spare $best $spare
  odb::dbInst_destroy $best
  lappend used [list $name $spare]
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}
close $mapping
puts "a1: [llength $used] patch cells placed on spares"

# ISOLATION
# An A0 net that the patch taps sees one buffer pin instead of the new loads and their wires: a critical net gets
# the free spare BUFx2 nearest its driver, and a net that takes four or more new loads the one nearest those
# loads. A0's repair sized each driver for its own loads, so many new ones would slow every path through it.
set used_spares {}
foreach pair $used {
  dict set used_spares [[lindex $pair 1] getName] 1
}
set isolated 0
set gathered 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $old_pins $name] || [$net getSigType] in {POWER GROUND CLOCK} || [string match spare_* $name]} continue
  set taps [lmap iterm [$net getITerms] {
    expr {[dict exists $used_spares [[$iterm getInst] getName]] && [$iterm isInputSignal] ? $iterm : [continue]}
  }]
  set critical [dict exists $critical_nets $name]
  if {[llength $taps] == 0 || (!$critical && [llength $taps] < 4)} continue
  if {$critical} {
    set driver [$net getFirstOutput]
    lassign [[expr {$driver ne "NULL" ? [$driver getInst] : [[lindex $taps 0] getInst]}] getLocation] x y
    incr isolated
  } else {
    set x 0
    set y 0
    foreach iterm $taps {
      lassign [[$iterm getInst] getLocation] tap_x tap_y
      incr x $tap_x
      incr y $tap_y
    }
    set x [expr {$x / [llength $taps]}]
    set y [expr {$y / [llength $taps]}]
    incr gathered
  }
  set buffer [take_spare BUFx2 $x $y]
  set branch [odb::dbNet_create $block a1_isolated_net_[expr {$isolated + $gathered}]]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $taps {
    $iterm disconnect
    $iterm connect $branch
  }
  dict set used_spares [$buffer getName] 1
}
puts "a1: $isolated critical nets and $gathered nets with four or more new loads tapped behind a spare buffer"

# HOLD
# The ends behind the patch's nets are timed at FF with estimated wires; a flop's data pin under the margin gets
# the nearest free spare delay cells in front of it, up to three.
estimate_parasitics -placement
set drivers {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lappend drivers [get_pins [$driver getName]]
  }
}
set ends [get_fanout -from $drivers -endpoints_only -flat]
set new_ends {}
foreach pin $ends {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [string match SDFH* [[$inst getMaster] getName]] && [get_name $pin] eq "D"} {
    lappend new_ends [$inst findITerm D]
  }
}
set delayed 0
foreach iterm $new_ends {
  set inst [$iterm getInst]
  for {set round 0} {$round < 3} {incr round} {
    set pin [get_pins "[$inst getName]/D"]
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack >= $env(HOLD_MARGIN)} break
    lassign [$inst getLocation] x y
    set delay [take_spare HB1xp67 $x $y]
    set net [$iterm getNet]
    set delayed_net [odb::dbNet_create $block a1_hold_net_$delayed]
    [$delay findITerm A] disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed_net
    $iterm disconnect
    $iterm connect $delayed_net
    dict set used_spares [$delay getName] 1
    incr delayed
    estimate_parasitics -placement
  }
}
puts "a1: $delayed spare delay cells put in front of [llength $new_ends] flops behind the patch for hold"

# SETUP ESTIMATE
# An end behind the patch fails if its estimated slack is negative and more than 5 ps below A0's.
set late {}
foreach pin [get_fanout -from $drivers -endpoints_only -flat] {
  set slack [get_property $pin slack_max]
  if {$slack eq ""} continue
  set name [get_full_name $pin]
  set slack_a0 [expr {[dict exists $ends_a0 $name] ? [dict get $ends_a0 $name] : 0.0}]
  if {$slack < 0 && $slack_a0 - $slack > 5} {
    lappend late [format "%s %.1f (A0 %.1f)" $name $slack $slack_a0]
  }
}
set estimate [open $out/setup_estimate.txt w]
puts $estimate [join $late "\n"]
close $estimate
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
  > $out/setup_estimate.rpt
if {[llength $late]} {
  error "a1: FAIL [llength $late] ends behind the patch miss setup at SS with estimated wires, such as [lindex $late 0]"
}

# NO CELL MOVES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "a1: FAIL cell $name is new"
  }
  lassign [dict get $before $name] master place orient
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $place || [$inst getOrient] ne $orient} {
    error "a1: FAIL cell $name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "a1: FAIL the patch removed cells"
}

# TOUCHED NETS
# Every net whose pins changed loses its wires and is routed again; the others are held.
set touched [open $out/touched_nets.txt w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
  if {[$net getSigType] eq "CLOCK"} {
    error "a1: FAIL the patch changes clock net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $touched $name
  incr count
}
close $touched
puts "a1: $count nets to route again"

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
global_connect
write_db $out/forktail.odb
write_def $out/forktail.def
