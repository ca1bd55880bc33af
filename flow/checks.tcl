# Every endpoint is constrained, every port has its delays and no loop or stray clock is left.
proc check_constraints {out} {
  sta::with_output_to_variable text { check_setup -verbose }
  # Messages of the timer that building the graph raises are no findings of the check.
  set findings [join [lsearch -all -inline -not -regexp [split $text "\n"] {^\[[A-Z]+ }] "\n"]
  if {[string trim $findings] ne ""} {
    set file [open $out/check_setup.rpt w]
    puts $file $findings
    close $file
    puts $findings
    error "checks: the constraints leave gaps, see $out/check_setup.rpt"
  }
}

# Every supply pin of every instance is on VDD or VSS, and both nets reach one grid.
proc check_supplies {{floorplanning 0}} {
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "checks: [llength $loose] supply pins are not on their net, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Every macro is fixed inside the core in R0 or MY, on the manufacturing grid, and overlaps no other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "checks: macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      error "checks: macro $name is in [$inst getOrient], not R0 or MY"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "checks: macro $name is not inside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      error "checks: macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        error "checks: macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}
