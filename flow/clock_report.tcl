source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set corner $env(CORNERS)
set mode $env(MODE)
read_parasitics $env(SPEF)

# SLEW LIMIT
# The limit is the one that the constraints set on clock paths. Without one the tree is held to nothing, so the
# report stops.
set limit {}
foreach file [glob [file join [file dirname $env(SDC)] *.sdc]] {
  set channel [open $file]
  if {[regexp -line {^\s*set_max_transition\s+([\d.]+)\s+-clock_path} [read $channel] -> value]} {
    set limit $value
  }
  close $channel
}
if {$limit eq ""} {
  error "clock_report: the constraints set no slew limit on clock paths"
}

# CLOCK TREE PINS
# From each clock port the tree is followed through buffers, inverters and clock gates. Every input and output pin
# on the way counts, and so does each clock pin where it ends.
proc tree_pins {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set pins {}
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      if {[$iterm isOutputSignal]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $name
      }
    }
  }
  list [lsort -unique $pins] $sinks
}

proc summary {values} {
  set count [llength $values]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}]
}

# MEASUREMENT
# Insertion delay is the late arrival of the rising edge at each sink, skew its spread over the clock's sinks.
set failures 0
set rows {}
foreach clock {clk reg_clk} {
  lassign [tree_pins $clock] pins sinks
  set worst_slew 0.0
  set worst_pin {}
  set over {}
  foreach name $pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over $name
    }
  }
  lassign [summary [lmap name $sinks { get_property [get_pins $name] arrival_max_rise }]] earliest latest mean
  set ok [expr {![llength $over]}]
  if {!$ok} {
    incr failures
  }
  lappend rows [format "%-5s %-5s %-3s %-7s %5d %5d %7.1f %7.1f %7.1f %6.1f %6.1f %4d  %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $clock [llength $pins] [llength $sinks] $earliest $mean $latest \
    [expr {$latest - $earliest}] $worst_slew [llength $over] $worst_pin]
  foreach name [lrange $over 0 9] {
    puts "clock_report: $mode $corner $name slew [format %.1f [get_property [get_pins $name] slew_max]] ps over $limit ps"
  }
}

set channel [open $env(REPORT)/report.txt a]
puts $channel [join $rows "\n"]
close $channel
puts [join $rows "\n"]

# WINDOW MACROS AGAINST THE SEARCH CONTROL
set macros [lmap pin [get_pins -hierarchical {u_window_store.g_bank*u_macro/clk}] { get_property $pin arrival_max_rise }]
set registers [lmap pin [get_pins -hierarchical {u_search_ctrl.*/CLK}] { get_property $pin arrival_max_rise }]
set channel [open $env(REPORT)/balance.txt a]
puts $channel [format "%s %s %.1f %.1f" $mode $corner [lindex [summary $macros] 2] [lindex [summary $registers] 2]]
close $channel

# GATED MACRO CLOCKS
# Where clock gates drive the macros' clock pins, each macro type's pins are measured behind their gates. A gate
# must stand within 10 um of its macro's clock pin, and at ss each gated pin must arrive within MACRO_CLOCK_SPREAD
# (10 ps unless the build sets it) of the search control's mean, as the bare pins did.
set spread [expr {[info exists env(MACRO_CLOCK_SPREAD)] ? $env(MACRO_CLOCK_SPREAD) : 10.0}]
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [set gate [clock_gate_of [$inst findITerm clk]]] ne ""} {
    dict set gates [$inst getName] $gate
  }
}
set misplaced 0
if {[dict size $gates]} {
  set search_control [lindex [summary $registers] 2]
  set path $env(REPORT)/macro_balance.txt
  set header [expr {![file exists $path]}]
  set channel [open $path a]
  if {$header} {
    puts $channel "mode corner macros gated pins earliest_ps mean_ps latest_ps skew_ps search_control_ps farthest_gate_um"
  }
  foreach {kind master} [list window $env(WINDOW_MACRO) target fakeram_256x128 motion fakeram7_256x34] {
    set pins [get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "name == clk"]
    set arrivals {}
    set gated 0
    set farthest 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      lappend arrivals $arrival
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {![dict exists $gates [$inst getName]]} continue
      incr gated
      set gate [dict get $gates [$inst getName]]
      lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
      set box [$gate getBBox]
      set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > 10.0} {
        incr misplaced
        puts [format "clock_report: FAIL %s stands %.1f um from %s/clk, more than 10 um" [$gate getName] $distance [$inst getName]]
      }
      if {$corner eq "ss" && abs($arrival - $search_control) > $spread} {
        incr misplaced
        puts [format "clock_report: FAIL %s/clk at %.1f ps, %.1f ps from the search control's mean" [$inst getName] \
          $arrival [expr {$arrival - $search_control}]]
      }
    }
    lassign [summary $arrivals] earliest latest mean
    puts $channel [format "%s %s %s %d %d %.1f %.1f %.1f %.1f %.1f %.1f" $mode $corner $kind $gated [llength $pins] \
      $earliest $mean $latest [expr {$latest - $earliest}] $search_control $farthest]
  }
  close $channel
}

if {$failures} {
  error "clock_report: $failures clocks over the $limit ps slew limit in $mode at $corner"
}
if {$misplaced} {
  error "clock_report: $misplaced gated macro clock pins out of place or out of balance in $mode at $corner"
}
