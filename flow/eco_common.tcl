# The compare-select loop: the ranked and center costs through the comparator and the pick to the window macros.
proc report_loop {file} {
  set macros [get_cells -filter "ref_name == fakeram7_128x64" *]
  set address [get_pins -of_objects $macros -filter "direction == input && name =~ addr_in*"]
  set starts [get_cells {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}]
  report_checks -path_delay max -corner ss -from $starts -to $address -format full_clock_expanded > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "eco: no loop path in $file"
  }
  return $slack
}

# Nets with little setup slack at SS; a patch may tap them only behind a buffer. The loop is among them.
proc critical_nets {limit} {
  set critical {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set slack [get_property [get_pins [$driver getName]] slack_max]
    if {$slack ne "" && $slack < $limit} {
      dict set critical [$net getName] $slack
    }
  }
  return $critical
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
