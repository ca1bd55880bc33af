source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# GLOBAL ROUTE
# Without -allow_congestion the router stops on overflow, and so does the stage.
file delete -force $out/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# TIMING REPAIR
# The timer gives a net under case analysis no input slew, which hides slow edges in scan_en's buffer tree. The
# tree is repaired with the port free for the moment, because its edges count when the chains shift.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $env(HOLD_MARGIN)

# PICK NETS
# Where PICK_SLEW is set, the nets of more than 8 loads that feed the center-cost registers' input muxes (the
# compare-select's move decision) get drivers strong enough to keep their slew under it at SS. B0 hangs its new mux
# on these nets and may not size A0's cells, so the drive that its loads need is built in here. Where the largest
# cell of the driver's type still leaves the net over the limit, a buffer takes the half of its loads farthest from
# the driver.
if {[info exists env(PICK_SLEW)]} {
  set block [ord::get_db_block]
  set pick_nets {}
  foreach inst [$block getInsts] {
    if {![string match {u_search_ctrl.center_cost*} [$inst getName]]} continue
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [[$driver getInst] getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 9} {
        dict set pick_nets [$net getName] $net
      }
    }
  }
  if {![dict size $pick_nets]} {
    error "global_route: FAIL no pick net found at the center-cost registers"
  }
  foreach net [dict values $pick_nets] {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set slew [get_property $pin slew_max]
    set master [[$inst getMaster] getName]
    if {[regexp {^([A-Z0-9]+)x(\d+)f?_(ASAP7_75t_\w+)$} $master -> family size kind]} {
      set sizes [lsort -integer -unique [lmap cell [get_lib_cells */${family}x*_$kind] {
        if {![regexp "^${family}x(\\d+)f?_" [get_name $cell] -> other] || $other <= $size} continue
        set other
      }]]
      foreach other $sizes {
        if {$slew <= $env(PICK_SLEW)} break
        foreach name [list ${family}x${other}_$kind ${family}x${other}f_$kind] {
          if {[[ord::get_db] findMaster $name] ne "NULL"} {
            $inst swapMaster [[ord::get_db] findMaster $name]
            break
          }
        }
        estimate_parasitics -global_routing
        set slew [get_property $pin slew_max]
      }
    }
    set split ""
    if {$slew > $env(PICK_SLEW)} {
      lassign [$inst getLocation] x0 y0
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $x0) + abs($y - $y0)}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set far [lrange [lsort -integer -index 0 -decreasing $loads] 0 [expr {[llength $loads] / 2 - 1}]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -load_pins [get_pins [lmap load $far { lindex $load 1 }]] \
        -buffer_name pick_split_[$inst getName] -net_name pick_split_[$net getName]
      estimate_parasitics -global_routing
      set slew [get_property $pin slew_max]
      set split ", [llength $far] loads split off"
    }
    puts [format "global_route: pick net %s, %d loads, %s to %s%s, slew %.1f ps" [$net getName] \
      [expr {[llength [$net getITerms]] - 1}] $master [[$inst getMaster] getName] $split $slew]
  }
}

# CENTER-COST BUDGET
# Where CENTER_COST_BUDGET is set, the paths from the compare-select's cost registers into the center-cost registers
# are repaired to that budget in place of the period, and the budget is taken away again. B0's new mux adds its depth
# to these paths after A0's cells are fixed, so A0 keeps that depth in hand; the comparator on them is the loop's too.
if {[info exists env(CENTER_COST_BUDGET)]} {
  set cost_clocks [get_pins -of_objects [get_cells {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}] -filter "name == CLK"]
  set center_inputs [get_pins -of_objects [get_cells u_search_ctrl.center_cost*] -filter "name == D"]
  set_max_delay $env(CENTER_COST_BUDGET) -from $cost_clocks -to $center_inputs
  repair_timing -setup -repair_tns 100
  unset_path_exceptions -setup -from $cost_clocks -to $center_inputs
  set path [lindex [find_timing_paths -sort_by_slack -path_delay max -from $cost_clocks -to $center_inputs] 0]
  puts [format "global_route: center-cost paths repaired to %s ps, now %.1f ps of slack in the period" \
    $env(CENTER_COST_BUDGET) [get_property $path slack]]
}

# The cells that the repairs moved and added are legalized and their nets routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so there is nothing to check or repair.

# CHECKS
global_connect
check_constraints $out
check_macros
check_placement -verbose
check_supplies

write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog $out/forktail.v
report_stage global_route $out global_routing
