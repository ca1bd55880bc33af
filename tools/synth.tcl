# SETTINGS FROM MAKE
set top $env(TOP)
set out $env(SYNTH_DIR)
set threads $env(THREADS)

# LIBRARIES
# The first library sets the units, so the macros' views, in ns and pF, come last.
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)
set_thread_count $threads

# SOURCES
# Files that define a macro's own module are simulation models; the macros stay black boxes from their Liberty views.
set sources {}
foreach file $env(RTL_FILES) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*module\s+fakeram} $text]} {
    puts "synth: $file is a macro model, not synthesized"
    continue
  }
  lappend sources $file
}
read_rtl -top $top -parameter PIXELS_PER_CYCLE=$env(P) {*}$sources

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the RTL check pairs them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SDC)

# BUILD
synthesize -effort high -stages $out/stages
report_results
report_self_check
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/forktail.v
