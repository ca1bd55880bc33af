source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# The clk leaf buffer with the most sinks becomes a BUFx2, whose edge at that load is far over the limit.
set worst {}
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk [$inst getName]]} continue
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set worst $inst
  }
}
$worst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "clock_fault: [$worst getName] with [expr {$most - 1}] sinks is now a BUFx2"
write_db $env(STAGE_DIR)/forktail.odb
