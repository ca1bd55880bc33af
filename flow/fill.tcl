source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# FILLERS
# Every gap in the rows gets a filler, so that the wells run unbroken from tap to tap. Each threshold's cells need
# fillers of their own implant.
set fillers [concat {*}[lmap tag $threshold_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]
filler_placement $fillers

# The database is written ahead of extraction, which drops the router's patches.
global_connect
write_db $out/forktail.odb
write_def $out/forktail.def
# The netlist leaves out fillers and taps, which stay in the database and the DEF.
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/forktail.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/forktail.spef
read_parasitics $out/forktail.spef

# CHECKS
check_constraints $out
check_macros
check_placement -verbose
check_supplies

report_stage fill $out extracted
