source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# LEGALIZATION
detailed_placement
estimate_parasitics -placement
repair_design -case_ports

# TIMING REPAIR
# Setup only: hold waits for the clock tree, before which the clocks are ideal.
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring

# CHECKS
global_connect
check_constraints $out
check_macros
check_placement -verbose
check_supplies

write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog $out/forktail.v
report_stage detail_place $out
