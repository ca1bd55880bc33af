# The layout tool ends a run under --no-guess by its own checks. Each stage names those that its state allows:
# until detailed placement the cells stand off the rows, so neither placement nor their supply pins can be judged,
# the clock tree comes with its own stage, and wires only with detailed routing.
set stage_checks {
  floorplan    {power_grid timed}
  scan_replace {power_grid timed}
  global_place {timed}
  scan_stitch  {timed}
  detail_place {placement power_grid timed}
  cts          {placement power_grid timed clocked}
  global_route {placement power_grid timed clocked}
  detail_route {placement power_grid timed clocked routed route_violations}
  fill         {placement power_grid timed clocked routed route_violations}
  eco_start    {placement power_grid timed clocked routed}
  eco          {placement power_grid timed clocked routed route_violations}
  route_held   {power_grid routed route_violations}
  a1           {placement power_grid timed clocked}
  check        {}
  ir           {}
}

# PSM-9101 says that the drop analysis takes the SRAMs' outermost supply bars, which no macro strap crosses, as
# joined to the rest of their pin inside the SRAM. The grid check holds every pin to the grid on its own.
set stage_allows {
  ir PSM-9101
}
set allow [expr {[dict exists $stage_allows $env(STAGE)] ? [list -allow [dict get $stage_allows $env(STAGE)]] : {}}]
check_run {*}$allow [dict get $stage_checks $env(STAGE)]

# The tree builder spends skew on setup unless -max_skew bounds it, and that would move the registers on port
# paths away from the mean arrival that the port budgets count from.
set tree_options {-max_skew 30}

source $env(FLOW_SCRIPT)
