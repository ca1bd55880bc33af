# The compare-select loop: the ranked and center costs through the comparator and the pick to the window macros.
proc report_loop {file} {
  set macros [get_cells -filter "ref_name == $::env(WINDOW_MACRO)" *]
  set address [get_pins -of_objects $macros -filter "direction == input && name =~ addr_in*"]
  set starts [get_cells {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}]
  report_checks -path_delay max -corner ss -from $starts -to $address -format full_clock_expanded > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "eco: no loop path in $file"
  }
  return $slack
}

# Nets with little setup slack at SS; a patch may tap them only behind a buffer. The loop is among them.
proc critical_nets {limit} {
  set critical {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [get_pins [$driver getName]] slack_max]
    if {$slack ne "" && $slack < $limit} {
      dict set critical [$net getName] $slack
    }
  }
  return $critical
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

# HELD WIRES
# The router moves regular wires of other nets to make way, fixed ones too, but never special wires. A held net's
# wire is therefore shown to the router as special shapes of the same size while it is detached, and attached again
# unchanged afterwards.
proc hold_wires {nets} {
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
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
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    lappend held [list $net $wire]
  }
  return $held
}

proc release_wires {held} {
  foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    $wire attach $net
  }
}

# A net's wire as a sorted list of its shapes, to compare before and after routing.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set list {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend list [list [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $list
}
