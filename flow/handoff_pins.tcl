source [file join [file dirname [info script]] pins_order.tcl]
read_db $env(INPUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# PINS BY EDGE
# Each pin goes to the die edge that its shape touches, and is placed along that edge by the shape's center.
set edges {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "handoff_pins: [$bterm getName] has no pin shape"
  }
  set box [[lindex $pins 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMin] == [$die yMin]} {
    dict lappend edges south [list [$bterm getName] $x $y $x]
  } elseif {[$box xMin] == [$die xMin]} {
    dict lappend edges west [list [$bterm getName] $x $y $y]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edges north [list [$bterm getName] $x $y $x]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend edges east [list [$bterm getName] $x $y $y]
  } else {
    error "handoff_pins: [$bterm getName] is off the die edge"
  }
}

# PIN ORDER FILE
# South and north run west to east, west and east run south to north.
set channel [open $env(PIN_ORDER_OUT) w]
puts $channel "edge index pin x_um y_um"
set order {}
foreach edge {south west north east} {
  set sorted [lsort -real -index 3 [dict get $edges $edge]]
  dict set order $edge [lmap pin $sorted { lindex $pin 0 }]
  set index 0
  foreach pin $sorted {
    lassign $pin name x y
    puts $channel [format "%s %d %s %.3f %.3f" $edge $index $name $x $y]
    incr index
  }
}
close $channel

# AGAINST THE DOCUMENTED ORDER
set failures 0
foreach {edge heading} [list south $env(SOUTH_PIN_ORDER) west "West edge pin order"] {
  set documented [read_pin_order $env(PIN_ORDER) $heading]
  set placed [dict get $order $edge]
  if {![llength $documented]} {
    error "handoff_pins: $env(PIN_ORDER) gives no $edge edge order"
  }
  set mismatches {}
  for {set i 0} {$i < max([llength $documented], [llength $placed])} {incr i} {
    if {[lindex $documented $i] ne [lindex $placed $i]} {
      lappend mismatches "position $i documented '[lindex $documented $i]' placed '[lindex $placed $i]'"
    }
  }
  if {[llength $mismatches]} {
    incr failures
    puts "handoff_pins: FAIL $edge [llength $placed] pins, [llength $mismatches] positions differ from $env(PIN_ORDER)"
    foreach line [lrange $mismatches 0 4] {
      puts "handoff_pins:   $line"
    }
  } else {
    puts "handoff_pins: PASS $edge [llength $placed] pins in the documented order"
  }
}
foreach edge {north east} {
  if {[llength [dict get $order $edge]]} {
    incr failures
    puts "handoff_pins: FAIL $edge [llength [dict get $order $edge]] pins, where none belong"
  }
}
if {$failures} {
  error "handoff_pins: the pin order read from $env(INPUT_DB) differs from $env(PIN_ORDER)"
}
