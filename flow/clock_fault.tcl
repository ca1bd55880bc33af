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

# Where a gate clocks a window macro, the first such macro's clock driver becomes the weakest of its kind, which
# delays its pin far beyond the search control's, and the gate moves 30 um away from the pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $env(WINDOW_MACRO)} continue
  set chain {}
  set output [[[$inst findITerm clk] getNet] getFirstOutput]
  while {$output ne "NULL"} {
    set cell [$output getInst]
    lappend chain $cell
    if {![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} break
    set output [[[$cell findITerm A] getNet] getFirstOutput]
  }
  set gate [lindex $chain end]
  if {![llength $chain] || ![string match ICG* [[$gate getMaster] getName]]} break
  set driver [lindex $chain 0]
  set weak [expr {$driver eq $gate ? "ICGx1_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
  $driver swapMaster [[ord::get_db] findMaster $weak]
  lassign [$gate getLocation] x y
  $gate setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y
  puts "clock_fault: [$driver getName] at [$inst getName] is now a $weak, and [$gate getName] stands 30 um further east"
  break
}

write_db $env(STAGE_DIR)/forktail.odb
