source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
set out $env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]

# SIGN-OFF PARASITICS
# The A0 database is timed first as sign-off timed it, each corner from its own extraction.
foreach scene [get_scenes] {
  set name [get_property $scene name]
  read_spef -corner $name $env(SIGNOFF_PARASITICS)/[string toupper [lindex [split $name _] 0]].spef
}

set loop_before [report_loop $out/loop_before.rpt]
puts [format "eco: loop slack before the patch %.1f ps" $loop_before]

# Nets with little setup slack at SS in A0, as sign-off's parasitics give it.
set critical_nets [critical_nets 150]
puts "eco: [dict size $critical_nets] nets with under 150 ps of setup slack"

# PATCH
# The patch script's odb commands add the B0 gates and flops, rewire the changed registers and remove the gates left
# without a load. Every net whose pins change is recorded, so that its wires are routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [net_pins $net]
}

# CLOCK NETS
# Every clock net keeps its wires but the leaves that gain a new flop. HOLD_CLOCK_NETS=0 lets the router free, to
# show that the check below fails.
set hold_clocks [expr {![info exists env(HOLD_CLOCK_NETS)] || $env(HOLD_CLOCK_NETS)}]
set clock_shapes {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_shapes [$net getName] [wire_shapes $net]
  }
}
puts "eco: [dict size $clock_shapes] clock nets, held while routing: $hold_clocks"
proc route_patch {out name} {
  global block clock_shapes hold_clocks old_pins
  set nets {}
  if {$hold_clocks} {
    foreach clock_name [dict keys $clock_shapes] {
      set net [$block findNet $clock_name]
      if {$net ne "NULL" && [dict get $old_pins $clock_name] eq [net_pins $net]} {
        lappend nets $net
      }
    }
  }
  set held [hold_wires $nets]
  global_route -congestion_report_file $out/congestion_$name.rpt
  detailed_route -output_drc $out/drc_$name.rpt -verbose 1
  release_wires $held
  puts "eco: $name route with [llength $held] clock nets held"
}

source $env(PATCH_DIR)/patch.tcl

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
set new_flops [lsearch -all -inline -regexp [lmap inst $added { list $inst [[$inst getMaster] getName] }] {DFFHQN}]
set new_flops [lmap pair $new_flops { lindex $pair 0 }]
puts "eco: [llength $added] cells added, [llength $new_flops] of them flops"

# PLACES
# A new cell starts at the mean place of the placed cells it shares nets with; cells that only meet other new
# cells follow once those have places. Legalization below moves them to free sites.
proc neighbors {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
        lappend places [$cell getLocation]
      }
    }
  }
  return $places
}
set unplaced $added
for {set pass 0} {[llength $unplaced] && $pass < 20} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set places [neighbors $inst]
    if {[llength $places] == 0} {
      lappend waiting $inst
      continue
    }
    set x 0
    set y 0
    foreach place $places {
      incr x [lindex $place 0]
      incr y [lindex $place 1]
    }
    $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells meet no placed cell, such as [[lindex $unplaced 0] getName]"
}

# ISOLATION
# A critical net that the patch taps gets one buffer at its driver in front of the new loads, so that the path sees
# a single pin more, not the patch's wires and gates.
set added_set {}
foreach inst $added {
  dict set added_set [$inst getName] 1
}
set isolation_master [$db findMaster BUFx2_ASAP7_75t_R]
set isolated 0
foreach name [dict keys $critical_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* $name]} continue
  set taps [lmap iterm [$net getITerms] {
    expr {[dict exists $added_set [[$iterm getInst] getName]] && ![$iterm isOutputSignal] ? $iterm : [continue]}
  }]
  if {[llength $taps] == 0} continue
  set buffer [odb::dbInst_create $block $isolation_master eco_isolation_$isolated]
  set branch [odb::dbNet_create $block eco_isolated_net_$isolated]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $taps {
    $iterm disconnect
    $iterm connect $branch
  }
  # The buffer sits at the loop net's driver, so that the long wire is the branch's, not the loop's.
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[lindex $taps 0] getInst] getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set added_set [$buffer getName] 1
  incr isolated
}
puts "eco: $isolated critical nets tapped by the patch, each behind a buffer"

# SCAN FLOPS
# New flops become scan flops of the same drive and threshold under the same name, as in A0.
proc scan_twin {inst} {
  set block [ord::get_db_block]
  regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size suffix
  set name [$inst getName]
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${size}_$suffix] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [[$scan findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_QN]
    [$scan findITerm QN] connect $output
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  $scan rename $name
  $scan setLocation $x $y
  $scan setPlacementStatus PLACED
  return $scan
}
set added_names [lmap inst $added { $inst getName }]
set new_flops [lmap inst $new_flops { scan_twin $inst }]
set added [lmap name $added_names { $block findInst $name }]

# LEGALIZATION
# Every A0 cell is locked, so only the new cells move.
set added_set {}
foreach name $added_names {
  dict set added_set $name 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_set [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# CLOCK LEAVES
# A new flop takes the nearest leaf net of the tree that clocks the flops of its domain in the B0 netlist, here
# the ungated clk tree; no tree cell is added or moved.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set channel [open $env(PATCH_DIR)/new_flops.tsv]
foreach line [lrange [split [string trim [read $channel]] "\n"] 1 end] {
  lassign [split $line "\t"] register instance master clock
  if {$clock ne "clk"} {
    error "eco: new register $register is clocked by $clock in the B0 netlist, not by the ungated clk"
  }
}
close $channel
# A leaf that clocks a register capturing a stream input takes no new flop: the flop's load would delay that leaf,
# and those registers' hold at FF rests on the ports' zero minimum delay.
set port_registers {}
set stream_inputs [get_ports -quiet {src_* win_* patch_* fmv_* res_ready}]
foreach pin [get_fanout -from [lmap port $stream_inputs { expr {[get_property $port direction] eq "input" ? $port : [continue]} }] \
    -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set refused {}
foreach inst [$block getInsts] {
  if {[dict exists $port_registers [$inst getName]]} {
    dict set refused [[[$inst findITerm CLK] getNet] getName] 1
  }
}
puts "eco: [dict size $port_registers] registers capture stream inputs, on [dict size $refused] clock nets that take no new flop"

# The loop's cost registers launch it, so a flop more on their leaves would delay the loop's start.
set loop_leaves 0
foreach cell [get_cells {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}] {
  set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
  if {![dict exists $refused [$net getName]]} {
    dict set refused [$net getName] 1
    incr loop_leaves
  }
}
puts "eco: $loop_leaves more clock nets clock the loop's cost registers and take no new flop"
set listing [open $out/refused_leaves.txt w]
puts $listing [join [lsort [dict keys $refused]] "\n"]
close $listing
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || $inst in $new_flops} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]] || [dict exists $refused [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [clock_root $net] ne "clk"} continue
  dict set leaves [$net getName] [[$driver getInst] getLocation]
}
# Each new flop already on a leaf counts as 10 um more distance, so that the flops spread over the nearby leaves
# and no leaf's slew rises much.
set leaf_penalty [ord::microns_to_dbu 10]
set taken {}
set clock_list [open $out/clock_leaves.txt w]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  set best_cost inf
  dict for {name place} $leaves {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    set cost [expr {$distance + $leaf_penalty * ([dict exists $taken $name] ? [dict get $taken $name] : 0)}]
    if {$cost < $best_cost} {
      set best $name
      set best_cost $cost
      set best_distance $distance
    }
  }
  dict incr taken $best
  set clock_pin [$flop findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    $clock_pin disconnect
  }
  $clock_pin connect [$block findNet $best]
  puts $clock_list [format "%s %s %.1f" [$flop getName] $best [ord::dbu_to_microns $best_distance]]
}
close $clock_list

# SCAN CHAINS
# Each chain is followed from its scan input along SI pins. A new flop goes to a chain at most two flops longer
# than the shortest, between two clk flops of it nearest to its place, never after a lockup latch, a
# synchronizer's first stage or a register whose output net is critical.
# The cost is the length of both new links, not the growth of the chain. A link that already crossed the die
# would cost nothing to split, and its far half would then load the new flop's output, a functional net.
# A critical register's output takes no link either, since its net would be routed again.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc follow {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^DLL} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return [list latch $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  # A buffer or inverter that repair put into the chain's wire passes it on; one on a functional branch of the
  # same output leads nowhere in the chain.
  if {$depth < 16} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        if {[llength [follow [output_of $inst] [expr {$depth + 1}]]]} {
          return [list buffer $inst]
        }
      }
    }
  }
  return {}
}
set chains {}
# Each chain is walked from its scan_in pin, since setup repair may have taken out the port's own buffer.
for {set chain 0} {$chain < 8} {incr chain} {
  set net NULL
  foreach bterm [$block getBTerms] {
    if {[regexp "^scan_in\\\\?\\\[$chain\\\\?\\\]\$" [$bterm getName]]} {
      set net [$bterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net at scan_in\[$chain\]"
  }
  set elements {}
  while 1 {
    lassign [follow $net] kind object
    if {$kind eq "" } {
      error "eco: chain $chain stops at net [$net getName]"
    }
    if {$kind eq "port"} break
    if {$kind ne "buffer"} {
      lappend elements [list $kind $object]
    }
    set net [output_of $object]
    if {[llength $elements] > 2000} {
      error "eco: chain $chain does not end"
    }
  }
  lappend chains $elements
}
proc chain_flops {elements} {
  llength [lsearch -all -index 0 $elements flop]
}
proc synchronizer_first {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set source [$driver getInst]
  if {![string match SDFH* [[$source getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_root [[$source findITerm CLK] getNet]] ne $root}]
}
set chain_list [open $out/scan_insertions.txt w]
foreach flop $new_flops {
  set lengths [lmap elements $chains { chain_flops $elements }]
  set shortest [tcl::mathfunc::min {*}$lengths]
  lassign [$flop getLocation] x y
  set best -1
  set best_cost inf
  for {set candidate 0} {$candidate < [llength $chains]} {incr candidate} {
    if {[lindex $lengths $candidate] > $shortest + 2} continue
    set candidate_elements [lindex $chains $candidate]
    for {set k 1} {$k < [llength $candidate_elements]} {incr k} {
      lassign [lindex $candidate_elements [expr {$k - 1}]] previous_kind previous
      lassign [lindex $candidate_elements $k] kind next
      if {$previous_kind ne "flop" || $kind ne "flop"} continue
      if {[clock_root [[$previous findITerm CLK] getNet]] ne "clk" || [clock_root [[$next findITerm CLK] getNet]] ne "clk"} continue
      if {[synchronizer_first $previous] || [$next isDoNotTouch]} continue
      if {[dict exists $critical_nets [[output_of $previous] getName]]} continue
      lassign [$previous getLocation] px py
      lassign [$next getLocation] nx ny
      set cost [expr {abs($px - $x) + abs($py - $y) + abs($nx - $x) + abs($ny - $y)}]
      if {$cost < $best_cost} {
        set best $k
        set best_cost $cost
        set chain $candidate
      }
    }
  }
  if {$best < 0} {
    error "eco: no chain has a place between two clk flops for [$flop getName]"
  }
  set elements [lindex $chains $chain]
  set next [lindex $elements $best 1]
  set scan_in [$next findITerm SI]
  set feed [$scan_in getNet]
  $scan_in disconnect
  [$flop findITerm SI] connect $feed
  $scan_in connect [[$flop findITerm QN] getNet]
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  lset chains $chain [linsert $elements $best [list flop $flop]]
  puts $chain_list [format "%s chain %d before %s" [$flop getName] $chain [$next getName]]
}
close $chain_list
set lengths [lmap elements $chains { chain_flops $elements }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco: chains of $lengths flops"
if {$longest - $shortest > 0.02 * $longest} {
  error "eco: chains of $shortest to $longest flops differ by more than 2%"
}

# SCAN ENABLE
# Each new flop's enable joins its chain neighbor's enable net, which the timer leaves unrepaired under case
# analysis. A net that takes three or more new enable pins drives them through one buffer placed among them, so
# that its slew stays within the limit that sign-off reads in both modes.
set enable_pins {}
foreach flop $new_flops {
  set pin [$flop findITerm SE]
  dict lappend enable_pins [[$pin getNet] getName] $pin
}
set enable_master [$db findMaster BUFx4_ASAP7_75t_R]
set enable_buffers 0
dict for {name pins} $enable_pins {
  if {[llength $pins] < 3} continue
  set buffer [odb::dbInst_create $block $enable_master eco_scan_enable_$enable_buffers]
  set branch [odb::dbNet_create $block eco_scan_enable_net_$enable_buffers]
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $branch
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $branch
    lassign [[$pin getInst] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  incr enable_buffers
}
puts "eco: [dict size $enable_pins] enable nets take new flops, $enable_buffers of them through a buffer"
if {$enable_buffers} {
  set others [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_scan_enable_* [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $others {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $others {
    $inst setPlacementStatus PLACED
  }
}

# ROUTES
# Every net whose pins changed loses its wires and is routed again; the others keep theirs.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets routed again"
# The fault run of the clock-net check may also route one untouched clock net again, as the router did with the
# root net in release 1.0.
if {[info exists env(FREE_CLOCK_NET)]} {
  odb::dbWire_destroy [[$block findNet $env(FREE_CLOCK_NET)] getWire]
}
global_connect
route_patch $out first

# A new cell legalized under a held clock wire can have a pin that only that wire's track reaches, and the router
# then leaves a short against the held net. Such a cell is moved off its sites and its nets are routed again, up to
# three times.
proc held_shorts {report} {
  global clock_shapes
  set channel [open $report]
  set text [read $channel]
  close $channel
  set shorts {}
  foreach {match first second x0 y0 x1 y1} [regexp -all -inline \
      {violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    if {[dict exists $clock_shapes $first] && ![dict exists $clock_shapes $second]} {
      lappend shorts $second [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    } elseif {[dict exists $clock_shapes $second] && ![dict exists $clock_shapes $first]} {
      lappend shorts $first [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    }
  }
  return $shorts
}
set added_names {}
foreach inst $added {
  dict set added_names [$inst getName] 1
}
for {set round 1} {$round <= 3} {incr round} {
  set shorts [held_shorts $out/drc_first.rpt]
  if {![llength $shorts]} break
  set moved {}
  foreach {name x y} $shorts {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[dict exists $added_names [$inst getName]] && $inst ni $moved
          && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend moved $inst
      }
    }
  }
  if {![llength $moved]} break
  set blockages [lmap inst $moved {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set locked [lmap inst [$block getInsts] {
    expr {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved ? $inst : [continue]}
  }]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: round $round moved [join [lmap inst $moved { $inst getName }]] off held clock wires"
  global_connect
  route_patch $out first
}

# REPAIR
# The routed patch is extracted and timed. Repair may only size and buffer the nets that the patch touched: every
# other net and every A0 cell is held.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/first.spef
read_parasitics $out/first.spef
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded > $out/first_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $out/first_hold.rpt
set touched_names {}
foreach net $touched {
  dict set touched_names [$net getName] 1
}
set new_flop_names {}
foreach flop $new_flops {
  dict set new_flop_names [$flop getName] 1
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched_names [$net getName]]} continue
  $net setDoNotTouch 1
  incr held_nets
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![dict exists $new_flop_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: repair holds $held_nets nets and every A0 cell"
set repaired_before [llength [$block getInsts]]
# In a dense layout the resizer's own legalization shifts held A0 cells by a site to make room for its buffers.
# Where LOCK_BEFORE_REPAIR is set, A0 cells are locked before the repairs too; the released B0s were built without it.
if {[info exists env(LOCK_BEFORE_REPAIR)]} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
# Where ECO_SETUP_MARGIN is set, the patch's cells are repaired to that much setup slack on estimated wires, since
# routing takes some of it back and only those cells can change.
set setup_margin [expr {[info exists env(ECO_SETUP_MARGIN)] ? [list -setup_margin $env(ECO_SETUP_MARGIN)] : {}}]
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100 {*}$setup_margin
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $repaired_before}] cells"
global_connect
route_patch $out repair
set channel [open $out/drc_repair.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "eco: $violations router violations left"

# CLOCK NET CHECK
# A clock net whose pins the patch left alone must keep its wires exactly.
set moved {}
dict for {clock_name shapes} $clock_shapes {
  set net [$block findNet $clock_name]
  if {$net eq "NULL" || [dict get $old_pins $clock_name] ne [net_pins $net]} continue
  if {[wire_shapes $net] ne $shapes} {
    lappend moved $clock_name
  }
}
set listing [open $out/clock_nets_moved.txt w]
puts $listing [join $moved "\n"]
close $listing
if {[llength $moved]} {
  error "eco: FAIL [llength $moved] clock nets that the patch did not touch were routed again: [lrange $moved 0 9]"
}
puts "eco: every clock net that the patch did not touch kept its wires"

# FILL
set fillers [concat {*}[lmap tag $threshold_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
filler_placement $fillers
global_connect
write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/forktail.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/forktail.spef
read_parasitics $out/forktail.spef

set loop_after [report_loop $out/loop_after.rpt]
puts [format "eco: loop slack %.1f ps before the patch with sign-off's parasitics, %.1f ps after with the flow's" \
  $loop_before $loop_after]

# CHECKS
check_constraints $out
check_macros
check_placement -verbose
check_supplies

report_stage eco $out extracted $violations
