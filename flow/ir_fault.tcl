read_db $env(INPUT_DB)
set block [ord::get_db_block]

# Three of every four via rows between the M6 and M8 straps are taken out, so that the mesh reaches the lower
# straps through a quarter of its vias.
set removed 0
foreach net {VDD VSS} {
  set rows {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getTopLayer] getName] in {M7 M8}} {
        dict lappend rows [$box yMin] $box
      }
    }
  }
  set index 0
  foreach y [lsort -integer [dict keys $rows]] {
    if {[incr index] % 4 != 0} {
      foreach box [dict get $rows $y] {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "ir_fault: $removed vias between M6 and M8 removed"
write_db $env(STAGE_DIR)/forktail.odb
