source [file join [file dirname [info script]] setup.tcl]
read_parasitics $env(SPEF)
set out $env(REPORT)

proc fail {text} {
  puts "idle_power: FAIL, $text"
  error "idle_power: FAIL"
}

# CLOCKS
# The clocks' rates come from the constraints, and then the clocks are removed: the timer would give every pin of
# a clock network the clock's own rate, so a gated clock that stood still in the simulation would still count.
set rates {}
foreach clock {clk reg_clk} {
  dict set rates $clock [expr {2.0 / [sta::time_ui_sta [get_property [get_clocks $clock] period]]}]
}
delete_clock [all_clocks]

# ACTIVITY
read_vcd -nets -scope $env(VCD_SCOPE) $env(VCD)

set pins 0
set annotated 0
foreach pin [get_pins *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  }
}
if {$pins == 0} {
  fail "no pins to annotate"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "idle_power: %d of %d pins (%.2f%%) have activity from the dump" $annotated $pins $share]
if {$share < 95.0} {
  fail [format "only %.2f%% of the pins have activity from the dump, under 95%%" $share]
}

# FREE CLOCK TREES
# Every pin that a clock port reaches through buffers and inverters alone must toggle at the clock's rate. A dump
# that misses the clock, or a netlist whose tree is cut, fails here rather than giving a low figure.
proc tree_sinks {port} {
  set sinks {}
  set nets [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_lib_cells -of_objects [$pin instance]]
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects [$pin instance] -filter "direction == output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

dict for {clock rate} $rates {
  set seen [lindex [get_property [get_ports $clock] activity] 0]
  set sinks [tree_sinks $clock]
  set slow {}
  foreach pin $sinks {
    if {abs([lindex [get_property $pin activity] 0] - $rate) > 0.01 * $rate} {
      lappend slow [get_full_name $pin]
    }
  }
  puts [format "idle_power: %s toggles %.4g times a ns in the dump against %.4g, %d of %d free-tree sinks off that rate" \
    $clock [expr {$seen * 1e-9}] [expr {$rate * 1e-9}] [llength $slow] [llength $sinks]]
  if {abs($seen - $rate) > 0.01 * $rate} {
    fail "$clock does not run at its rate in the dump"
  }
  if {![llength $sinks] || [llength $slow]} {
    fail "$clock reaches [llength $sinks] sinks, [llength $slow] not at its rate, such as [lrange $slow 0 2]"
  }
}

# POWER
report_power -corner ss > $out/report_power.txt
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
set channel [open $out/total_mw w]
puts $channel [format %.6f $total]
close $channel
puts [format "idle_power: %.3f mW at SS without the macros' stated power" $total]
