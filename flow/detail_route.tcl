source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# DETAILED ROUTE
# The global route's guides come with the database.
detailed_route -output_drc $out/drc.rpt -verbose 1

set channel [open $out/drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts "detail_route: $violations violations left"

# The database is written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/forktail.odb
write_def $out/forktail.def
write_verilog $out/forktail.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/forktail.spef
read_parasitics $out/forktail.spef

# CHECKS
check_constraints $out
check_macros
check_placement -verbose
check_supplies

report_stage detail_route $out extracted $violations
