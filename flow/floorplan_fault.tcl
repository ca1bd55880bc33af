source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# DELIBERATE FAULTS
# A copy of the stitched layout with four faults that the floorplan check must find.

# Window macro 0 turned to R0, its pins facing away from the channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[0\\?\]} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# A stream pin moved to the west edge
set bterm [$block findBTerm win_valid]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] 0 [ord::microns_to_dbu 50] 48 [ord::microns_to_dbu 50.024]

# Scan output 7 taken from the 100th flop of its chain, which leaves the chain's end open
set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set k 0} {$k < 100} {} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SI D A}} {
      set inst [$iterm getInst]
    }
  }
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set net [[$inst findITerm Y] getNet]
    continue
  }
  set net [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "QN"}]] getNet]
  incr k
}
set buffer [[[[$block findBTerm "scan_out\[7\]"] getNet] getFirstOutput] getInst]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $net

# A spare cell left out
set spare [$block findInst spare_grid00_AO22x1_0]
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
odb::dbInst_destroy $spare

write_db $env(STAGE_DIR)/forktail.odb
