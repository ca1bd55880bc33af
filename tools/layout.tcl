# The layout tool ends a run under --no-guess by its own checks. Each stage names those that its state allows:
# until detailed placement the cells stand off the rows, so neither placement nor their supply pins can be judged,
# and no stage has a clock tree yet.
set stage_checks {
  floorplan    {power_grid timed}
  scan_replace {power_grid timed}
  global_place {timed}
  scan_stitch  {timed}
  detail_place {placement power_grid timed}
  check        {}
}
check_run [dict get $stage_checks $env(STAGE)]
source $env(FLOW_SCRIPT)
