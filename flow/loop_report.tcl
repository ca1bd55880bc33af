source [file join [file dirname [info script]] setup.tcl]
read_parasitics $env(SPEF)

# COMPARE-SELECT LOOP
# Ranked and center costs through the comparator and the pick to the window macros' address pins.
set macros [get_cells -filter "ref_name == $env(WINDOW_MACRO)" *]
set address [get_pins -of_objects $macros -filter "direction == input && name =~ addr_in*"]
set starts [get_cells {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}]
# Seven address bits a 128x64 macro, eight a 256x64.
set address_bits [expr {$env(WINDOW_MACRO) eq "fakeram_256x64" ? 8 : 7}]
if {[llength $macros] != 8 || [llength $address] != 8 * $address_bits || ![llength $starts]} {
  error "loop_report: FAIL found [llength $macros] window macros, [llength $address] address pins and [llength $starts] cost registers"
}
report_checks -path_delay max -corner ss -from $starts -to $address -format full_clock_expanded > $env(REPORT)
set path [lindex [find_timing_paths -sort_by_slack -path_delay max -scene ss -from $starts -to $address] 0]
if {$path eq ""} {
  error "loop_report: FAIL no loop path"
}
set slack [get_property $path slack]
puts [format "loop_report: loop slack at SS %.1f ps, path in %s" $slack $env(REPORT)]
