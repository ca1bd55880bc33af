source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set failures 0

proc verdict {item ok text} {
  puts [format "check_floorplan: %s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  ord::dbu_to_microns $value
}

# UTILIZATION AND OUTLINE
set channel [open $env(OUTLINE)]
set outline [dict create {*}[string map {"\n" " "} [read $channel]]]
close $channel
set start [dict get $outline start_utilization]
set target $env(START_UTILIZATION)
verdict utilization [expr {abs($start - $target) <= 0.01}] [format "starting utilization %.3f, target %.2f" $start $target]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.02}] [format "core %.1f x %.1f um, aspect %.3f, target 1.6" \
  [microns [$core dx]] [microns [$core dy]] $aspect]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set used [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
set ceiling $env(UTILIZATION_CEILING)
verdict density [expr {$used <= $ceiling}] [format "placed utilization %.3f, at most %.2f" $used $ceiling]

# MACROS
# Orientation follows the plan: pins of the even-word window column, the west target half and the motion column
# face east (MY), the others west (R0). In the wide cluster the inner even column and the outer odd column face east.
# No placement row comes within the 2 um keep-out of a macro.
set halo [ord::microns_to_dbu 2.0]
set macros {}
set macro_count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set wanted R0
  if {[regexp {g_bank\\?\[(\d+)} $name -> index]} {
    set even [expr {$index % 2 == 0}]
    if {[info exists env(WIDE_OUTLINE)]} {
      set east [expr {$even == ($index / 2 < 2)}]
    } else {
      set east $even
    }
    if {$east} {
      set wanted MY
    }
  } elseif {[regexp {g_half\\?\[0|g_line} $name]} {
    set wanted MY
  }
  verdict orientation [expr {[$inst getOrient] eq $wanted}] "$name [$inst getOrient], plan $wanted"
  lappend macros [$inst getBBox]
  dict incr macro_count [$master getName]
}
set macro_plan [dict create $env(WINDOW_MACRO) 8 fakeram_256x128 2 fakeram7_256x34 2]
verdict macros [expr {[lsort -stride 2 $macro_count] eq [lsort -stride 2 $macro_plan]}] "placed $macro_count, plan $macro_plan"
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo &&
        [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep-out [expr {!$intruders}] "$intruders rows within 2 um of a macro"
# The channel mouths and the search control's rows keep the density that the floorplan set for them.
foreach {density region} [dict get $outline blockages] {
  lassign [lmap value $region { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    if {[$master isBlock] || $x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set fill [expr {100 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
  verdict density-cap [expr {$fill <= $density + 5}] [format "%.0f%% of {%s} filled, cap %s%%" $fill $region $density]
}

# PINS
# Streams on the south edge in the listed order, everything else on the west edge.
source [file join [file dirname [info script]] pins_order.tcl]
set south [read_pin_order $env(PIN_ORDER) $env(SOUTH_PIN_ORDER)]
set die [$block getDieArea]
set wrong {}
set south_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : "other"}]
  set wanted [expr {$name in $south ? "south" : "west"}]
  if {$edge ne $wanted} {
    lappend wrong "$name ($edge)"
  }
  if {$edge eq "south"} {
    dict set south_x $name [$box xMin]
  }
}
verdict pin-sides [expr {![llength $wrong]}] "[llength $wrong] pins off their edge [lrange $wrong 0 2]"
set previous -1
set unordered 0
foreach name $south {
  if {[dict exists $south_x $name]} {
    set x [dict get $south_x $name]
    if {$x <= $previous} {
      incr unordered
    }
    set previous $x
  }
}
verdict pin-order [expr {!$unordered}] "$unordered south pins out of the listed west-to-east order"

# SCAN CHAINS
# Each chain is traced from its scan_in port along SI pins to its scan_out port; lockup latches pass it on, and
# so do the buffers and inverter pairs that repair may have put into a chain's wires.
proc buffered_nets {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets] && $k < 16} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
proc chain_next {net} {
  foreach each [buffered_nets $net] {
    foreach iterm [$each getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])} {
        return $iterm
      }
    }
  }
  return {}
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  while {[set iterm [chain_next $net]] ne ""} {
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
    } else {
      incr flops
      set net [[$inst findITerm QN] getNet]
    }
    if {$flops > 100000} break
  }
  set reaches [expr {[[$block findBTerm "scan_out\[$chain\]"] getNet] in [buffered_nets $net]}]
  verdict chain-end [expr {$reaches && $flops > 0}] "chain $chain: $flops flops, $latches lockup latches, reaches scan_out\[$chain\]: $reaches"
  lappend lengths $flops
  incr chained $flops
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { string match SDFH* [[$inst getMaster] getName] }] 1]]
verdict chain-cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict chain-balance [expr {$longest - $shortest <= 0.02 * $shortest}] "chains of $shortest to $longest flops, within 2%"

# ROUTING LAYERS AND GRID
set top_signal [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict signal-layers [expr {[$block getMaxRoutingLayer] <= 7}] "signals routed up to $top_signal, at most M7"
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend pin_layers [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  }
}
set pin_layers [lsort -unique $pin_layers]
verdict pin-layers [expr {![llength [lsearch -all -inline -regexp $pin_layers {^M[89]$}]]}] "signal pins on $pin_layers"
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict grid-$net [expr {[lsearch $layers M9] >= 0 && [lsearch $layers M8] >= 0 && [lsearch $layers M5] >= 0}] "straps on $layers"
}

# SPARE CELLS
# The spare set is in, by type, with its flops on the chains counted above and every spare flop on clk.
source [file join [file dirname [info script]] spare_set.tcl]
set found {}
set loose_flops 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "" type
  dict incr found $type
  if {[string match SDFH* $type]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ([$clock getName] ne "clk" && ![string match clknet_*_clk [$clock getName]])} {
      incr loose_flops
    }
  }
}
set short {}
dict for {type count} [spare_expected] {
  set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  if {$have != $count} {
    lappend short "$type $have of $count"
  }
}
verdict spares [expr {![llength $short]}] "[tcl::mathop::+ {*}[dict values $found]] spare cells, differing types: [expr {[llength $short] ? $short : {none}}]"
verdict spare-clocks [expr {!$loose_flops}] "$loose_flops spare flops off clk"

if {$failures} {
  error "check_floorplan: FAIL, $failures items"
}
puts "check_floorplan: all items pass"
