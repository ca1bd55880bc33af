source [file join [file dirname [info script]] setup.tcl]

# GUIDES
write_guides $env(GUIDES)

# DIE, TRACKS AND MACROS
# Each routing layer lists its tracks across its preferred direction as origin, count and step, in database units.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out [open $env(TRACKS) w]
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

for {set level [$block getMinRoutingLayer]} {$level <= [$block getMaxRoutingLayer]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "congestion_guides: FAIL [$layer getName] has no tracks"
  }
  set direction [$layer getDirection]
  set patterns {}
  if {$direction eq "HORIZONTAL"} {
    for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
      lappend patterns {*}[$grid getGridPatternY $i]
    }
  } else {
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lappend patterns {*}[$grid getGridPatternX $i]
    }
  }
  puts $out "layer [$layer getName] $direction $patterns"
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr macros
  }
}
close $out
puts "congestion_guides: guides in $env(GUIDES), tracks of [expr {[$block getMaxRoutingLayer] - [$block getMinRoutingLayer] + 1}] layers and $macros macros in $env(TRACKS)"
