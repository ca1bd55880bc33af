# SPARE SET
# One unit of spare cells, by type and count. The ties are not spares of their own: each holds at most 16 of the
# unit's inputs low.
set spare_unit {
  SDFHx1 2
  AO22x1 5
  INVx1 4
  OR2x2 3
  AND2x2 2
  NAND2x1 1
  NOR2x1 1
  AOI21x1 1
  OAI21x1 1
  AOI22x1 1
  OAI22x1 1
  XOR2x1 1
  XNOR2x1 1
  BUFx2 2
  HB1xp67 2
  TIEHIx1 1
}
set spare_ties 4
set spare_tie_pins 16

# Clusters: a grid of one unit each over the core, and at the registers of the search loop and of the register
# port as many units as B0's change, mapped onto the spare types, needs there. Loop clusters are LVT, the others RVT.
set spare_grid {5 4}
set spare_groups {
  loop_compare {10 L {u_search_ctrl.best_cost* u_search_ctrl.center_cost*}}
  loop_result  {8 L {u_search_ctrl.result_cost* u_search_ctrl.center_vx* u_search_ctrl.center_vy*}}
  loop_step    {8 L {u_search_ctrl.block_groups* u_search_ctrl.phase* u_search_ctrl.candidate_ok* u_search_ctrl.select_neighbor*}}
  register     {5 R {u_reg_port.cfg_*}}
}

# Expected count of each type in the whole set, for the netlist check.
proc spare_expected {} {
  global spare_unit spare_grid spare_groups spare_ties
  set units [expr {[lindex $spare_grid 0] * [lindex $spare_grid 1]}]
  foreach {name group} $spare_groups {
    incr units [lindex $group 0]
  }
  set expected {}
  foreach {type count} $spare_unit {
    dict set expected $type [expr {$count * $units}]
  }
  dict set expected TIELOx1 [expr {$spare_ties * $units}]
  return $expected
}
