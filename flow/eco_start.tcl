source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# FILL
# The fill comes out so that the patch's cells find free sites; the ECO stage fills again at its end.
remove_fillers
global_connect

# The patch script reads the netlist of this database, taps aside.
write_db $out/forktail.odb
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $out/forktail.v
check_placement -verbose
check_supplies
