# The netlist is linked from NETLIST at one corner, with every threshold's views.
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set failures 0

proc verdict {item ok text} {
  puts [format "check_netlist: %s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
  if {!$ok} {
    incr ::failures
  }
}

# CELLS AND THRESHOLDS
# Fillers are no cells; taps count to the area but not to the threshold share.
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} continue
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
verdict slvt [expr {$slvt <= 0.35 * $cells}] [format "%d of %d cells SLVT (%.1f%%), at most 35%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# UTILIZATION
# Cells, taps and macros over the core that the floorplan recorded, against the outline's ceiling.
set channel [open $env(OUTLINE)]
set outline [dict create {*}[string map {"\n" " "} [read $channel]]]
close $channel
set core [expr {[dict get $outline core_width_um] * [dict get $outline core_height_um]}]
set used [expr {$area / $core}]
set ceiling $env(UTILIZATION_CEILING)
verdict utilization [expr {$used <= $ceiling}] [format "%.1f of %.1f um2 used (%.1f%%), at most %.0f%%" $area $core [expr {100 * $used}] [expr {100 * $ceiling}]]

# SCAN CHAINS
# Each chain is followed from its scan_in port along SI pins to its scan_out port. Buffers and inverters that
# repair put into its wires pass it on, and so do the lockup latches.
proc buffered {net} {
  set nets [list $net]
  for {set k 0} {$k < [llength $nets] && $k < 16} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}
proc next_stage {net} {
  foreach each [buffered $net] {
    foreach iterm [$each getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        return [list latch [[$inst findITerm Q] getNet]]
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
  while {[llength [set step [next_stage $net]]] && $flops < 100000} {
    lassign $step kind net
    if {$kind eq "flop"} {
      incr flops
    }
  }
  set reaches [expr {[[$block findBTerm "scan_out\[$chain\]"] getNet] in [buffered $net]}]
  verdict chain-end [expr {$reaches && $flops > 0}] "chain $chain: $flops flops, reaches scan_out\[$chain\]: $reaches"
  lappend lengths $flops
  incr chained $flops
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] { string match SDFH* [[$inst getMaster] getName] }] 1]]
verdict chain-cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on the chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict chain-balance [expr {$longest - $shortest <= 0.02 * $shortest}] "chains of $shortest to $longest flops, within 2%"

# SPARE CELLS
# Every spare of the set is present, by type and whatever its threshold, used or not.
source [file join [file dirname [info script]] spare_set.tcl]
set found {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "" type
  dict incr found $type
}
set expected [spare_expected]
foreach type [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $type] ? [dict get $expected $type] : 0}]
  set have [expr {[dict exists $found $type] ? [dict get $found $type] : 0}]
  verdict spare-$type [expr {$want == $have}] "$have of $want"
}

# CLOCK GATES
# Layout may neither add nor remove the RTL's clock gates, whose number CLOCK_GATES gives.
set gates [llength [lsearch -all [lmap inst [$block getInsts] { string match ICG* [[$inst getMaster] getName] }] 1]]
verdict clock-gates [expr {$gates == $env(CLOCK_GATES)}] "$gates of $env(CLOCK_GATES)"

if {$failures} {
  error "check_netlist: FAIL, $failures items"
}
puts "check_netlist: all items pass"
