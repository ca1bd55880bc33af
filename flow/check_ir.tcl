source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set out $env(REPORT)
read_parasitics $env(SPEF)

# A database that went through a DEF, as A1's did, holds the technology LEF's layers again, where M8 and M9 have
# no resistance; the floorplan's values are set once more.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# MACRO POWER
# The SRAMs' Liberty power is a generic clock-pin figure, so each draws the figure that the limits state for the
# grade, in mW.
set macro_power $env(MACRO_POWER_MW)
set powered 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power $master] * 1e-3}] -corner ss
    incr powered
  }
}
if {$powered != 12} {
  error "check_ir: FAIL, $powered of 12 macros have a stated power"
}
puts "check_ir: macro power $macro_power mW"

# FEED POINTS
# The chip's bumps stand on a 50 um lattice for each rail, the VSS lattice shifted by half a pitch both ways, and
# the pattern is centered on the die. A bump's 16 um pad feeds every M9 strap of its rail that passes under it,
# with a point every 4 um along each.
set supply 0.63
set pitch 50.0
set pad 16.0
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set bump_columns [expr {int(($die_width - $pad) / ($pitch / 2)) + 1}]
set bump_rows [expr {int(($die_height - $pad) / ($pitch / 2)) + 1}]
set x0 [expr {($die_width - ($bump_columns - 1) * $pitch / 2) / 2}]
set y0 [expr {($die_height - ($bump_rows - 1) * $pitch / 2) / 2}]
set toml [open $out/sources.toml w]
foreach {net parity volts} [list VDD 0 $supply VSS 1 0.0] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
          [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set column $parity} {$column < $bump_columns} {incr column 2} {
    for {set row $parity} {$row < $bump_rows} {incr row 2} {
      set x [expr {$x0 + $column * $pitch / 2}]
      set y [expr {$y0 + $row * $pitch / 2}]
      incr bumps
      foreach strap $straps {
        lassign $strap left right bottom top
        if {$right < $x - $pad / 2 || $left > $x + $pad / 2} continue
        for {set along [expr {$y - $pad / 2 + 2}]} {$along < $y + $pad / 2} {set along [expr {$along + 4}]} {
          if {$along >= $bottom && $along <= $top} {
            lappend points [list [expr {($left + $right) / 2}] $along [expr {$right - $left}]]
          }
        }
      }
    }
  }
  set channel [open $out/$net.sources w]
  foreach point $points {
    lassign $point x y width
    puts $channel [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
  }
  close $channel
  puts $toml "sources.$net = \[[join [lmap point $points { format {["M9", %.3f, %.3f]} {*}[lrange $point 0 1] }] {, }]\]"
  dict set feeds $net "$bumps bumps, [llength $points] feed points"
}
close $toml

# STATIC DROP
# The drop of each rail is judged against 3% of the slow corner's supply, with the timer's default activity.
set failures 0
set rows {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner ss -vsrc $out/$net.sources -voltage_file $out/$net.voltage.csv
  set channel [open $out/$net.voltage.csv]
  gets $channel
  set worst 0.0
  set where {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at $x $y"
    }
  }
  close $channel
  set percent [expr {100 * $worst / $supply}]
  set ok [expr {$percent <= 3.0}]
  if {!$ok} {
    incr failures
  }
  lappend rows [format "check_ir: %s %s %s, worst drop %.1f mV (%.2f%% of %.2f V, at most 3%%) at %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $net [dict get $feeds $net] [expr {1000 * $worst}] $percent $supply $where]
}
puts [join $rows "\n"]
set channel [open $out/report.txt w]
puts $channel [join $rows "\n"]
close $channel
if {$failures} {
  error "check_ir: FAIL, $failures rails over 3%"
}
