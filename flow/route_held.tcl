source [file join [file dirname [info script]] setup.tcl]
set out $env(STAGE_DIR)
set block [ord::get_db_block]

# HELD NETS
# Without HELD_NETS every net that has wires is held.
set held {}
if {[info exists env(HELD_NETS)]} {
  set channel [open $env(HELD_NETS)]
  foreach name [split [read $channel] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_held: held net $name is not in the design"
    }
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      error "route_held: held net $name has no regular wires"
    }
    lappend held $net
  }
  close $channel
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend held $net
    }
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend unrouted $net
  }
}
puts "route_held: [llength $held] nets held, [llength $unrouted] nets without wires"

# SPECIAL WIRES
# The router moves regular wires of other nets to make way, fixed ones too, but leaves special wires in place.
# Each held net therefore becomes special, with every segment, patch and via of its wire as a special shape.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}

proc held_shapes {net} {
  set boxes {}
  foreach box [[$net getFirstSWire] getWires] {
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend boxes [list [$via getName] {*}[$box getViaXY]]
    } else {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  lsort $boxes
}

set shapes_before {}
foreach net $held {
  hold_net $net
  dict set shapes_before [$net getName] [held_shapes $net]
}

# ROUTES
# The DEF brings no guides, so the global route is a full one; it routes only the nets that are not special.
global_route -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -verbose 1

# A violation left between routed nets often comes from where the router started in a crowded spot: those nets
# lose their wires and are routed again with another seed, up to three times. Held nets never take part.
for {set round 1} {$round <= 3} {incr round} {
  set channel [open $out/drc.rpt]
  set report [read $channel]
  close $channel
  set violations [regexp -all -line {^\s*violation type} $report]
  if {$violations == 0} break
  # Each violation frees the routed nets named in it and those of every cell within 3 um of it.
  set again {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set again $name $net
    }
  }
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
    set xl [expr {round($x0 * [$block getDbUnitsPerMicron]) - $reach}]
    set yl [expr {round($y0 * [$block getDbUnitsPerMicron]) - $reach}]
    set xh [expr {round($x1 * [$block getDbUnitsPerMicron]) + $reach}]
    set yh [expr {round($y1 * [$block getDbUnitsPerMicron]) + $reach}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $xl || [$cell xMin] > $xh || [$cell yMax] < $yl || [$cell yMin] > $yh} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          dict set again [$net getName] $net
        }
      }
    }
  }
  if {[dict size $again] == 0} break
  puts "route_held: $violations violations, [dict size $again] nets routed again, round $round"
  dict for {name net} $again {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1 -or_seed $round
}
set channel [open $out/drc.rpt]
set report [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $report]

# Spare cells within 0.5 um of a violation that is left and on one of its nets, for a caller that can choose other
# spares.
set near [expr {[$block getDbUnitsPerMicron] / 2}]
set blamed {}
foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $report] {
  set nets [lmap {all name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  set xl [expr {round($x0 * [$block getDbUnitsPerMicron]) - $near}]
  set yl [expr {round($y0 * [$block getDbUnitsPerMicron]) - $near}]
  set xh [expr {round($x1 * [$block getDbUnitsPerMicron]) + $near}]
  set yh [expr {round($y1 * [$block getDbUnitsPerMicron]) + $near}]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set cell [$inst getBBox]
    if {[$cell xMax] < $xl || [$cell xMin] > $xh || [$cell yMax] < $yl || [$cell yMin] > $yh} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $nets} {
        dict set blamed [$inst getName] 1
      }
    }
  }
}
set channel [open $out/violation_spares.txt w]
puts -nonewline $channel [join [lmap name [dict keys $blamed] { string cat $name "\n" }] ""]
close $channel
set open_nets [lmap net $unrouted { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]
set changed [lmap net $held {
  expr {[dict get $shapes_before [$net getName]] ne [held_shapes $net] ? [$net getName] : [continue]}
}]
puts "route_held: $violations router violations left"
puts "route_held: [llength $open_nets] nets left without wires [lrange $open_nets 0 4]"
puts "route_held: [llength $changed] held nets changed [lrange $changed 0 4]"

# The held nets leave this session as special nets; the splice takes their wiring from the patched DEF.
write_def $out/routed.def
if {[llength $open_nets] || [llength $changed]} {
  error "route_held: the route left nets without wires or moved held wires"
}
