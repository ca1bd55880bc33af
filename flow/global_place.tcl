source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] checks.tcl]
set out $env(STAGE_DIR)

# PORT BUFFERS
# Every switching port gets a buffer of its own; clocks wait for the tree, and scan_en for its buffer tree below.
buffer_ports

# PLACEMENT
global_placement -timing_driven -density $env(PLACE_DENSITY) -random_seed $env(SEED)

# The density caps have done their work. The legalizer would take a partial blockage for a hard one, and DEF
# readers refuse one that is soft and partial, so they go now.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# SPARE CELLS
# They join before repair, so that the spare flops' scan enable pins are buffered with the rest.
source [file join [file dirname [info script]] spares.tcl]

# ELECTRICAL REPAIR
# scan_en is held at 0 in the functional constraints, so its buffer tree to every scan flop and clock gate needs
# the case analysis ports to be repaired too.
estimate_parasitics -placement
repair_design -case_ports

# CHECKS
global_connect
check_constraints $out
check_macros
check_supplies 1

write_db $out/forktail.odb
write_def $out/forktail.def
report_stage global_place $out
