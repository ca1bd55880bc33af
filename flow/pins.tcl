source [file join [file dirname [info script]] pins_order.tcl]

# EDGE LISTS
# Every stream port must be listed for the south edge, once; the west edge takes the rest, in its listed order
# where the file gives one.
set south [read_pin_order $env(PIN_ORDER) $env(SOUTH_PIN_ORDER)]
set west [read_pin_order $env(PIN_ORDER) "West edge pin order"]
set south_groups {fmv_ res_ win_ patch_ src_}
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set ports [$bterm getName] [expr {[regsub {_.*} [$bterm getName] _] in $south_groups ? "south" : "west"}]
  }
}
if {![llength $west]} {
  set west [dict keys [dict filter $ports value west]]
}
foreach {edge names} [list south $south west $west] {
  if {[llength [lsort -unique $names]] != [llength $names]} {
    error "pins: the $edge edge order in $env(PIN_ORDER) names a pin twice"
  }
  foreach name $names {
    if {![dict exists $ports $name] || [dict get $ports $name] ne $edge} {
      error "pins: $name in the $edge edge order is no $edge port"
    }
  }
  if {[llength $names] != [llength [dict keys [dict filter $ports value $edge]]]} {
    error "pins: the $edge edge order lists [llength $names] of [llength [dict keys [dict filter $ports value $edge]]] $edge ports"
  }
}

# SOUTH EDGE
# Stream pins are spread evenly over the edge on M5, west to east, so that each group lies under the units that
# read it.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set step [expr {$die_width / ([llength $south] + 1)}]
set x $step
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step}]
}

# WEST EDGE
# Clocks, resets, the register port and scan on M4, south to north.
set step [expr {$die_height / ([llength $west] + 1)}]
set y $step
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}
