Closure of revision A0
======================

This record covers what changed in A0 before the ECO froze its database: the outline joined the locked limits, the floorplan takes it as an input, the worst paths and the hold margin were read from sign-off's own timing, and the mutant survivors and the unproved compare points were answered. None of it changed the layout: the floorplan and every later stage were rebuilt from the new scripts and the final DEF is identical to that of run ``signoff-a0`` (commit c77ab5c).

Locked limits and outline
-------------------------

The locked limits now hold the die at 23,550 to 23,800 um2 and cap the netlist at 70,000 cells. The ``cells_limit`` row left ``signoff/pending``, which is now empty, since the ceiling is met and the row's reason did not hold.

``flow/floorplan.tcl`` no longer derives the die from the netlist it is given. It takes 3,552 sites by 444 rows as the frozen core and keeps the 52% derivation as a check, which fails when the starting utilization on that outline is further from 52% than one pair of rows and one site change it (0.25 points). On the frozen netlist:

::

   floorplan: start_utilization  0.5184
   floorplan: rounding           0.0025
   floorplan: derived_rows       444.0000
   floorplan: derived_sites      3552.0000
   floorplan: starting utilization 51.84%, within 0.25% of 52%

Whole sign-off, run ``signoff-a0-closure``
------------------------------------------

The whole run on the same layout with the new locked limits (tree of commit e417052) ended as the earlier one did:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS forktail: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Before and after, both sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-a0`` (c77ab5c)
     - ``signoff-a0-closure`` (e417052)
   * - die, core
     - 23,671.9 um2, 191.808 x 119.880 um
     - the same, now a locked goal (23,550 to 23,800)
   * - cells after synthesis, ceiling
     - 35,057, planned 100,000 in the limits
     - 35,057, ceiling 70,000
   * - setup at SS, hold at FF
     - +31.9 ps, +6.8 ps
     - +31.9 ps, +6.8 ps
   * - static drop, power
     - 1.21%, 66.3 mW
     - 1.21%, 66.3 mW
   * - pending rows
     - 1 (``cells_limit``)
     - 0

Worst paths from sign-off's timing
----------------------------------

The lines below come from sign-off's own reports (``build/signoff/forktail/timing/MODE/CORNER/``), timed with its extracted parasitics, 5% OCV on cells, 10% on the macros and the constraints' uncertainty.

Setup at SS in ``func``, the five worst paths, then the worst of the register port's crossings, which have a bound of one ``clk`` period:

::

       31.9 ps  clk    u_cost_array.product_mask[0] -> u_cost_array.difference[108]
       34.6 ps  clk    u_nbr_pred.tile_row[1] -> u_nbr_pred.filter_sums[164]
       35.6 ps  clk    u_nbr_pred.tile_row[2] -> u_nbr_pred.filter_sums[65]
       38.7 ps  clk    u_nbr_pred.filter_sums[66] -> u_nbr_pred.pred_pixels[55]
       38.8 ps  clk    u_target_former.row_second[30] -> u_target_former.row_terms[14]
      272.9 ps  path   u_reg_port.held_addr[7] -> u_reg_port.core_rdata[8]

Hold at FF, the five worst paths. Both modes give the same list, since the scan paths are timed for hold in each:

::

        6.8 ps  reg_wdata[0] -> u_reg_port.held_wdata[0]
        7.1 ps  reg_wdata[5] -> u_reg_port.held_wdata[5]
        7.3 ps  reg_wdata[7] -> u_reg_port.held_wdata[7]
        8.1 ps  u_cost_array.product_mask[2] -> u_cost_array.product_low[4]/SI
        8.2 ps  u_nbr_pred.tile_pixels[298] -> u_nbr_pred.tile_pixels[169]/SI

The earlier record named the cost array's multiply stage as the worst hold path. That was wrong: the worst hold endpoints are the register port's write data inputs, and the cost array's 8.1 ps path is a scan link.

The compare-select loop, from sign-off's slack of every endpoint at SS in ``func``:

::

   slack max setup  0.081067  u_window_store.g_bank[4].u_ram.u_macro/addr_in[4]  <- u_search_ctrl.best_cost[1]/QN

The loop has +81.1 ps in sign-off's timing, against the +72 ps that the flow's own extraction gave and the 40 ps that the plan keeps for B0.

The register port's crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst ``reg_clk`` to ``clk`` path runs from the held address (``u_reg_port.held_addr[7]``) to the read data register in the core (``u_reg_port.core_rdata[8]``) and takes 696 ps of its 1 ns bound:

::

   0.1039  u_reg_port.held_addr[7]/QN (SDFHx1)
   0.1648  AND4x1, 0.2057 AND3x1          index decode
   0.2555  rebuffer1817 (BUFx3), 11.8 fF
   0.3519  AND3x1, 0.4311 INVx1 (fanout 10)
   0.5415  OA332x1, 0.6308 OA211x2, 0.6564 INVx1, 0.6964 AO32x1   read mux
   0.6964  u_reg_port.core_rdata[8]/D

It is long because of its depth: the 8-bit index is decoded and the decode selects one of nine sources for each of the 32 read data bits, ten cells in all. The largest load on the path is 11.8 fF, so wires are a small share, and placing the register file closer to the held address would save a few tens of ps at most. We made no change. The bound itself is conservative, since the held address is stable for the two synchronizer cycles before the core reads it.

Hold margin for the ECO
-----------------------

Endpoints with less than 10 ps of hold slack at FF, from sign-off's slack of every endpoint:

.. list-table::
   :header-rows: 1

   * - class
     - ``func``
     - ``shift``
     - slack
   * - register port inputs (``reg_wdata`` into the held data)
     - 9
     - 9
     - 6.8 to 9.9 ps
   * - scan links (SI pins)
     - 5
     - 5
     - 8.1 to 9.8 ps
   * - macro inputs (fill data into a window macro)
     - 1
     - 1
     - 9.9 ps
   * - cost array
     - 0
     - 0
     -

We decided that the base database needs no more hold margin. The register port inputs are port paths, set by the input delay and the tree, which the ECO may not change. The scan links and the fill data path lie outside the search control and the register file, where the ECO's cells go. The hold that the ECO's own new paths need is repaired on the touched nets alone: the ECO run added 4 hold buffers (see ``runs/eco-b0.rst``).

Mutants and unproved points
---------------------------

Mutants 15 and 110 are proved equal to the RTL at their modules' outputs, and mutant 90 stays listed as a weakness of the testbench (``runs/mutant-proofs.rst``).

Sign-off's ``rtl`` check rests 893 of 21,243 compare points, the cost array's products, on random cycles. The project's own equivalence run on the final netlist (``make equivalence-final``) proves the design in another form: it compares the outputs and the macro pins, with registers free, and its report reads

::

   comparison: compare_points_comparable 1068, compare_points_compared 1068, sat_result UNSAT, differences_found 0
   counted: outputs_compared 102, box_pins_compared 960
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

Every output and macro pin of the final netlist therefore behaves as the RTL's, from any start state of the netlist, with ``scan_en`` at 0. The 893 products are proved only through the outputs and macro pins that they feed, not register by register.
