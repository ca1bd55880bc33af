source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# FROZEN OUTLINE
# The outline was fixed at RTL freeze and the chip reserves its place, so it is an input here: 3,552 sites by 444
# rows. A rebuild from another netlist keeps the die, the macros, the pins and the grid where they are.
# The compact derivative's outline came from the derivative's netlist at 70%: 3,056 sites by 382 rows.
# The wide-window derivative's came from its own netlist at 52% with the 256x64 window macros.
set aspect 1.6
set site_width 0.054
set row_height 0.270
if {[info exists env(COMPACT_OUTLINE)]} {
  set utilization 0.70
  set sites 3056
  set rows 382
} elseif {[info exists env(WIDE_OUTLINE)]} {
  set utilization 0.52
  set sites 3920
  set rows 490
} else {
  set utilization 0.52
  set sites 3552
  set rows 444
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# OUTLINE CHECK
# The outline came from the scan-ready netlist at the utilization above and 1.6:1, each flop counted at the area of
# its scan twin.
# The same derivation on the netlist given here must land on the frozen outline's utilization within what one
# pair of rows and one site of rounding change.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> size suffix]} {
    set master [[ord::get_db] findMaster SDFHx${size}_$suffix]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set derived_area [expr {($cell_area + $macro_area) / $utilization}]
set derived_rows [expr {2 * round(sqrt($derived_area / $aspect) / (2 * $row_height))}]
set derived_sites [expr {round($derived_rows * $row_height * $aspect / $site_width)}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set rounding [expr {$utilization * (2 * $row_height / $core_height + $site_width / $core_width)}]

set figures [open $out/outline.txt w]
foreach {name value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area utilization $utilization \
                        core_width_um $core_width core_height_um $core_height rows $rows \
                        core_area_um2 [expr {$core_width * $core_height}] \
                        start_utilization $start_utilization rounding $rounding \
                        derived_rows $derived_rows derived_sites $derived_sites] {
  puts [format "floorplan: %-18s %.4f" $name $value]
  puts $figures "$name $value"
}
close $figures
# A derivative built on the released outline (KEEP_OUTLINE) need not derive it, but must fit in it.
if {[info exists env(KEEP_OUTLINE)]} {
  if {$start_utilization > $utilization + $rounding} {
    error [format "floorplan: FAIL starting utilization %.2f%% on the released outline, at most %.2f%%" \
      [expr {100 * $start_utilization}] [expr {100 * ($utilization + $rounding)}]]
  }
  puts [format "floorplan: starting utilization %.2f%% on the released outline" [expr {100 * $start_utilization}]]
} else {
  if {abs($start_utilization - $utilization) > $rounding} {
    error [format "floorplan: FAIL starting utilization %.2f%% on the frozen outline, %.2f%% +- %.2f%% planned" \
      [expr {100 * $start_utilization}] [expr {100 * $utilization}] [expr {100 * $rounding}]]
  }
  puts [format "floorplan: starting utilization %.2f%%, within %.2f%% of %.0f%%" [expr {100 * $start_utilization}] \
    [expr {100 * $rounding}] [expr {100 * $utilization}]]
}

# MACROS BY NAME
# The index in brackets after the generate block's name gives each macro its place in the plan.
set window {}
set target {}
set motion {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $env(WINDOW_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set window $index $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {g_half\\?\[(\d+)\\?\]} $name -> index]} {
    dict set target $index $inst
  } elseif {$master eq "fakeram7_256x34" && [regexp {g_line\\?\[(\d+)\\?\]} $name -> index]} {
    dict set motion $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "floorplan: macro $name ($master) has no place in the plan"
  }
}
foreach {group count} [list window 8 target 2 motion 2] {
  if {[dict size [set $group]] != $count} {
    error "floorplan: found [dict size [set $group]] $group macros, expected $count"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# MACRO PLACES
# Every macro is flush with the north edge of the core, so no row piece too short for a tap is left above it.
# The pins of all three types are on the west edge, so MY faces them east. A macro's y is a multiple of the M4
# pitch, which puts its pins on the tracks.
set track 0.048
set top [expr {floor(($margin + $core_height) / $track) * $track}]
set west $margin
lassign [macro_size [dict get $window 0]] window_width window_height
lassign [macro_size [dict get $target 0]] target_width target_height
lassign [macro_size [dict get $motion 0]] motion_width motion_height
# The compact outline narrows the register side and both channels to what their logic and pins need.
if {[info exists env(WIDE_OUTLINE)]} {
  set window_channel 30.0
  set target_channel 16.0
  set register_side 10.0
  set west_column 22.0
} elseif {[info exists env(COMPACT_OUTLINE)]} {
  set window_channel 30.0
  set target_channel 16.0
  set register_side 8.0
} else {
  set window_channel 40.0
  set target_channel 20.0
  set register_side [expr {0.1 * $core_width}]
}
# Stacked macros stand a few tracks apart: their lowest pins lie 48 nm above the edge, closer than the 72 nm that
# M4 needs to the obstruction of a macro right below.
set stack_gap [expr {10 * $track}]
set free [expr {$core_width - $register_side - $motion_width - 2 * $window_width - $window_channel - 2 * $target_width - $target_channel}]
# The wide cluster is four columns wide, and what the west column leaves is the east column.
if {[info exists env(WIDE_OUTLINE)]} {
  set free [expr {$free - $west_column - 2 * $window_width}]
}
if {$free < 20.0} {
  error "floorplan: the core is too narrow for the macro plan ($free um left for logic)"
}

# Motion column, pins east towards the neighbor motion fetch
set motion_x [expr {$west + $register_side}]
foreach line {0 1} {
  place_macro -macro_name [[dict get $motion $line] getName] -orientation MY \
    -location [list $motion_x [expr {floor(($top - ($line + 1) * $motion_height - $line * $stack_gap) / $track) * $track}]]
}

# Window cluster, stacked by row bank; even words in the west column, odd words in the east
if {[info exists env(WIDE_OUTLINE)]} {
  # Four columns of two 42 um macros: the inner columns face the central channel and hold banks 0 and 1, the outer
  # columns stand back to back with them, face outwards and hold banks 2 and 3. Even words are in the west pair.
  set cluster_x [expr {$motion_x + $motion_width + $west_column}]
  set columns [list $cluster_x [expr {$cluster_x + $window_width}] [expr {$cluster_x + 2 * $window_width + $window_channel}] \
    [expr {$cluster_x + 3 * $window_width + $window_channel}]]
  dict for {index inst} $window {
    set bank [expr {$index / 2}]
    set parity [expr {$index % 2}]
    set inner [expr {$bank < 2}]
    set column [expr {$parity ? ($inner ? 2 : 3) : ($inner ? 1 : 0)}]
    set level [expr {$bank % 2}]
    set y [expr {floor(($top - ($level + 1) * $window_height - $level * $stack_gap) / $track) * $track}]
    place_macro -macro_name [$inst getName] -location [list [lindex $columns $column] $y] \
      -orientation [expr {$column % 2 ? "MY" : "R0"}]
  }
} else {
  set cluster_x [expr {$motion_x + $motion_width + 0.4 * $free}]
  dict for {index inst} $window {
    set bank [expr {$index / 2}]
    set parity [expr {$index % 2}]
    set x [expr {$cluster_x + $parity * ($window_width + $window_channel)}]
    set y [expr {floor(($top - ($bank + 1) * $window_height - $bank * $stack_gap) / $track) * $track}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$parity ? "R0" : "MY"}]
  }
}

# Target pair at the east edge, facing each other across the ping-pong channel
set target_x [expr {$west + $core_width - 2 * $target_width - $target_channel}]
foreach half {0 1} {
  set x [expr {$target_x + $half * ($target_width + $target_channel)}]
  place_macro -macro_name [[dict get $target $half] getName] -location [list $x [expr {floor(($top - $target_height) / $track) * $track}]] \
    -orientation [expr {$half ? "R0" : "MY"}]
}
foreach inst [concat [dict values $window] [dict values $target] [dict values $motion]] {
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# BLOCKAGES
# The mouths of the window and target channels are kept half empty, so that wires into the channels find room.
# The compare-select and next-address logic sits in the window channel; its density is capped so that the
# early-termination change finds free rows beside it. The blockages guide global placement, which removes them
# when it is done; their regions and densities go into the outline figures for the floorplan check.
set cluster_bottom [expr {floor(($top - 4 * $window_height - 3 * $stack_gap) / $track) * $track}]
set mouth 6.0
set even_east [expr {$cluster_x + $window_width}]
if {[info exists env(WIDE_OUTLINE)]} {
  set cluster_bottom [expr {floor(($top - 2 * $window_height - $stack_gap) / $track) * $track}]
  set even_east [expr {$cluster_x + 2 * $window_width}]
}
set target_west_east [expr {$target_x + $target_width}]
set blockages [list \
  50 [list $even_east [expr {$cluster_bottom - $mouth}] [expr {$even_east + $window_channel}] [expr {$cluster_bottom + $mouth}]] \
  50 [list $target_west_east [expr {$top - $target_height - $mouth}] [expr {$target_west_east + $target_channel}] [expr {$top - $target_height + $mouth}]]]
# On the compact outline the window channel's rows are needed for logic, and the ECO's cells land beside the loop's
# registers south of the cluster rather than in the channel, so the channel has no cap there. The wide cluster's
# central channel holds about as much and has none either, so that the loop's registers stay in it.
if {![info exists env(COMPACT_OUTLINE)] && ![info exists env(WIDE_OUTLINE)]} {
  lappend blockages 60 [list $even_east [expr {$cluster_bottom + $mouth}] [expr {$even_east + $window_channel}] $top]
}
foreach {density region} $blockages {
  [create_blockage -max_density $density -region $region] setSoft
}
set figures [open $out/outline.txt a]
puts $figures [list blockages $blockages]
close $figures

# PINS
source [file join [file dirname [info script]] pins.tcl]

# POWER GRID
source [file join [file dirname [info script]] power_grid.tcl]

# CHECKS
check_constraints $out
check_macros
check_supplies 1

write_db $out/forktail.odb
write_def $out/forktail.def
report_stage floorplan $out
