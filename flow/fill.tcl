source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# HOLD ON EXTRACTED WIRES
# The earlier repairs judge hold on estimated wires, which make the short paths from input ports slower than
# extraction does, and on the port reference that the constraints picked before any wire was known. Where
# HOLD_AFTER_ROUTE is set, the constraints are read again on the routed extraction, hold is repaired to the same
# margin and the changed nets are routed again.
if {[info exists env(HOLD_AFTER_ROUTE)]} {
  read_parasitics [file join [file dirname $env(INPUT_DB)] forktail.spef]
  read_sdc -mode [file rootname [file tail $env(SDC)]] $env(SDC)
  read_sdc -mode shift $env(SHIFT_SDC)
  set_mode [file rootname [file tail $env(SDC)]]
  set cells [llength [[ord::get_db_block] getInsts]]
  global_route -start_incremental
  repair_timing -hold -hold_margin $env(HOLD_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  puts "fill: hold repair on extracted wires added [expr {[llength [[ord::get_db_block] getInsts]] - $cells}] cells, $violations violations left"
}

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
