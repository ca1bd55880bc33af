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
