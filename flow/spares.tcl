# SPARE CELLS
# Created after global placement at their cluster points and legalized with the rest in detailed placement.
source [file join [file dirname [info script]] spare_set.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set clock_net [$block findNet clk]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clk or scan_en net"
}

# Macro boxes with their halo and a row of room, which a cluster point must leave.
set keep_out [ord::microns_to_dbu 3.5]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
    [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}

# A point inside a kept-out box moves to the nearest edge of it that lies in the core.
proc free_point {x y} {
  global macro_boxes core
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best {}
      foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  list $x $y
}

# CLUSTER POINTS
set clusters {}
lassign $spare_grid columns rows
set field_width [expr {[$core dx] / $columns}]
set field_height [expr {[$core dy] / $rows}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * $field_width)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * $field_height)}]
    lappend clusters [format "grid%d%d" $column $row] 1 R [free_point $x $y]
  }
}
foreach {name group} $spare_groups {
  lassign $group units threshold patterns
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "spares: no register matches the $name cluster's patterns"
  }
  lappend clusters $name $units $threshold [free_point [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# CELLS
# Each cluster's cells are set down in rows around its point, 6 um long for one unit and longer for more, and
# detailed placement finds them sites.
set row_height [ord::microns_to_dbu 0.27]
set created 0
set report [open $env(STAGE_DIR)/spares.txt w]
foreach {name units threshold point} $clusters {
  lassign $point center_x center_y
  set row_width [ord::microns_to_dbu [expr {6.0 * sqrt($units)}]]
  # Each unit ties its inputs to its own four ties, in order, so that every tie has loads.
  set cells {}
  for {set unit 0} {$unit < $units} {incr unit} {
    foreach {type count} $spare_unit {
      for {set k 0} {$k < $count} {incr k} {
        lappend cells [list $unit $type]
      }
    }
    for {set k 0} {$k < $spare_ties} {incr k} {
      lappend cells [list $unit TIE]
    }
  }
  set ties {}
  for {set k 0} {$k < $spare_ties * $units} {incr k} {
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_$threshold] spare_${name}_tie_$k]
    set net [odb::dbNet_create $block spare_${name}_low_$k]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    lappend ties $tie $net
  }
  set x [expr {$center_x - $row_width / 2}]
  set y $center_y
  set row 0
  set index {}
  set tied {}
  set tie_index 0
  foreach cell $cells {
    lassign $cell unit type
    if {$type eq "TIE"} {
      set inst [lindex $ties [expr {2 * $tie_index}]]
      incr tie_index
    } else {
      dict incr index $type
      set inst [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_$threshold] \
        spare_${name}_${type}_[expr {[dict get $index $type] - 1}]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $type] && $pin in {CLK SE SI}} continue
        dict incr tied $unit
        set slot [expr {([dict get $tied $unit] - 1) / $spare_tie_pins}]
        if {$slot >= $spare_ties} {
          error "spares: a unit has more inputs than its ties hold"
        }
        $iterm connect [lindex $ties [expr {2 * ($unit * $spare_ties + $slot) + 1}]]
      }
      if {[string match SDFH* $type]} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $scan_enable
        set output [odb::dbNet_create $block [$inst getName]_QN]
        [$inst findITerm QN] connect $output
        [$inst findITerm SI] connect $output
      }
      $inst setDoNotTouch 1
      incr created
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    if {$x > $center_x + $row_width / 2} {
      incr row
      set x [expr {$center_x - $row_width / 2}]
      set y [expr {$center_y + ($row % 2 ? 1 : -1) * (($row + 1) / 2) * $row_height}]
    }
  }
  foreach {tie net} $ties {
    $net setDoNotTouch 1
  }
  puts $report [format "%s %d %s %.2f %.2f" $name $units $threshold [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]]
}
close $report
puts "spares: $created spare cells in [expr {[llength $clusters] / 4}] clusters"
