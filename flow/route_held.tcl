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

set channel [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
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
