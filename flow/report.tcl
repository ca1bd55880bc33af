set stage_start [clock seconds]

# Stage figures for the runs table: setup at ss, hold at ff, routing overflow once cells are placed, router
# violations once routed, and size. Placed stages are timed on placement estimates, a global route on its own
# routes, and a routed stage on the parasitics that it extracted.
proc report_stage {stage out {parasitics placement} {violations NA}} {
  set block [ord::get_db_block]
  set placed [expr {$stage ni {floorplan scan_replace}}]
  if {$parasitics eq "global_routing"} {
    estimate_parasitics -global_routing
  } elseif {$placed && $parasitics eq "placement"} {
    estimate_parasitics -placement
  }

  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  # A stage that routed keeps its own congestion report; a placed stage gets a trial route.
  set overflow NA
  if {$placed && $parasitics ne "extracted"} {
    if {$parasitics eq "placement"} {
      global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $out/congestion.rpt
    }
    set overflow 0
    if {[file exists $out/congestion.rpt]} {
      set channel [open $out/congestion.rpt]
      set overflow [regexp -all -line {^violation type} [read $channel]]
      close $channel
    }
  }

  set figures [dict create stage $stage pixels_per_cycle $::env(P) cells $cells \
    cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]] \
    setup_wns_ns [format %.3f [expr {min(0, [worst_slack -max -corner ss]) / 1000.0}]] \
    setup_tns_ns [format %.3f [expr {[total_negative_slack -max -corner ss] / 1000.0}]] \
    hold_wns_ns [format %.3f [expr {min(0, [worst_slack -min -corner ff]) / 1000.0}]] \
    hold_tns_ns [format %.3f [expr {[total_negative_slack -min -corner ff] / 1000.0}]] \
    overflow $overflow router_violations $violations seconds [expr {[clock seconds] - $::stage_start}] \
    finished [clock format [clock seconds] -format %Y-%m-%dT%H:%M:%S]]

  report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded > $out/setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 10 > $out/hold.rpt
  report_design_area
  dict for {name value} $figures {
    puts [format "report: %-18s %s" $name $value]
  }

  set row [open $::env(RUNS_FILE) a]
  if {[tell $row] == 0} {
    puts $row [join [dict keys $figures] "\t"]
  }
  puts $row [join [dict values $figures] "\t"]
  close $row
}
