Mutant survivors
================

Sign-off's mutant check left three mutants alive in its fixed draw: 15 among the mutants drawn over all modules, 90 and 110 among those drawn in control logic. The bars were met with them (29 of 30 and 18 of 20 caught), but each survivor needs a test, a proof or a stated reason. None of the three changes an output, so no bench run can catch them. We proved all three equal to the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - effect at the outputs
     - answer
   * - 15
     - ``nbr_motion.sv`` line 264, ``blocked`` stuck at 0 in the clear of ``read_phase`` in ``LOOKUP_CHECK``
     - none: only the idle motion banks' address pins differ
     - proved, ``make proofs`` (``mutant_15``)
   * - 90
     - ``nbr_motion.sv`` line 329, the load condition of ``left_motion`` stuck at 1
     - none: the copy is reloaded in every cycle from entries that cannot change while a block uses them
     - proved, ``make proofs`` (``mutant_90``)
   * - 110
     - ``search_ctrl.sv`` line 531, the load condition of ``result_plain_cost`` inverted
     - none: the register is read only in the cycle after the compare
     - proved, ``make proofs`` (``mutant_110``)

Mutant 15
---------

The mutation reaches only the ``read_phase`` register. The lookup state still waits in ``LOOKUP_CHECK`` while ``blocked`` is set, and ``read_phase`` is cleared in every cycle of that state instead of only in the last one. Both copies enter ``LOOKUP_READ`` with the flag clear. Outside that state the flag only steers the bank address while neither bank is enabled, and ``read_issued_phase`` is used only after a read.

The bench does make a lookup meet a pending entry. In a scratch copy with the whole wait removed (``if (1'b1)`` for the lookup state as well), three runs fail:

::

   test=adjacent    BENCH FAIL block 1 (16x16 at 34,0 ctx 0 avail 01 position 48,29) ... cost 1151 ..., expected ... cost 1140
   test=workload    BENCH FAIL block 2 (16x16 at 2,0 ctx 0 avail 01 position 6,3) ... cost 1954 ..., expected ... cost 1953
   test=random +seed=1    BENCH FAIL STATUS reads 00000217 under traffic

Mutant 110
----------

The mutant loads ``result_plain_cost`` in every cycle except the compare-select of the last step. The decision reads it only in the next cycle, when the mutant holds ``block_plain_cost`` from the cycle before the compare. ``block_plain_cost`` changes only at a block start, and a start never falls in the cycle before a compare-select, because a step lasts at least 24 cycles.

Proofs
------

Each proof is an SBY run on a miter of the module and a copy that the proof's sed script makes from the RTL. Both copies start from zeros with reset asserted in the first cycle and take the same free inputs, including reset, and every output is compared in every cycle. The engine is ``abc pdr`` after ABC's signal correspondence (``scorr``), which merges the registers that the two copies share. For ``nbr_motion`` the two motion banks are cut out. Both copies read the same free bank data, and the proof asserts that they enable each bank in the same cycles and, when enabled, give it the same write flag, address and write data. Those are the conditions under which two real banks return the same data. ``mutant_90`` is checked a level higher and by induction, as described under Mutant 90 below.

.. list-table::
   :header-rows: 1

   * - target
     - task
     - verdict
     - time
   * - ``make proofs``
     - ``mutant_15``
     - PASS
     - 10 s
   * - ``make proofs``
     - ``mutant_110``
     - PASS
     - 7 s
   * - ``make proofs-fault``
     - ``mutant_15`` fault: the wait removed altogether
     - FAIL, bank enable assertion at step 8
     - 18 s
   * - ``make proofs-fault``
     - ``mutant_110`` fault: ``result_plain_cost`` never loaded
     - FAIL, output assertion at step 28
     - 8 s

::

   SBY [build/proofs/mutant_15] summary: engine_0 (abc pdr) returned PASS
   SBY [build/proofs/mutant_110] summary: engine_0 (abc pdr) returned PASS
   SBY [build/proofs/mutant_15-fault] summary:   failed assertion nbr_motion_miter._witness_.check_722 at nbr_motion_miter.sv:64.7-64.72 step 8
   SBY [build/proofs/mutant_110-fault] summary:   failed assertion search_ctrl_miter._witness_.check_1316 at search_ctrl_miter.sv:103.5-103.50 step 28

Without ``scorr`` the ``search_ctrl`` proof was still open after 10 minutes. A first ``nbr_motion`` miter that gave each copy's banks free data of its own under an equality assumption kept every register apart, so the banks' read data is now connected to one miter input by the proof script.

Mutant 90
---------

``left_motion`` is read only by the neighbor prediction builder, for left tiles, from the end of the lookup to the block's last blending row. Throughout that time the target former holds ``block_ctx`` and ``block_y_low``, which select the entries, and the entries cannot be written:

- the lookup left ``LOOKUP_CHECK`` only when no pending block of the same context covered those rows;
- no later header is taken before the block is complete;
- the block's own finalized-motion beat is accepted only with the block at the queue head and ``results_waiting`` above zero, that is, after the block's result has been sent.

The mutant's copy therefore equals the one taken at the read whenever it is used. It also loads for blocks without a left neighbor and for the rows below a short block, which the builder never reads. We looked for a case that breaks the argument and found none. A beat for an earlier block of the same context either covers none of the rows or holds the lookup in ``LOOKUP_CHECK``. A core reset clears the queue, the front end and the builder in the same cycle, and every block after it reads the entries again before it uses them. No bench run can catch the mutant, so we proved it.

Proof
~~~~~

At the ``nbr_motion`` boundary the copies differ at once, because ``left_motion`` is a port. ``mutant_90`` compares them one level up instead, in ``tests/proofs/front_end_miter.sv``:

- two copies of ``nbr_motion``, the second made by ``mutant_90.sed``, and two of ``nbr_pred``, each builder fed by its own copy's ``left_motion``;
- one ``target_former`` and one ``search_ctrl``, which see the reference copy's outputs;
- the window store, the cost array, the register port and all macros cut. Their outputs (``win_loaded``, ``lane_sum``, the configuration, ``rate_wr_pending`` and the motion banks' read data) are free inputs in every cycle. The target halves' read data is tied to zero, because it reaches only the cost array and the blending datapath, and the clock gate passes the clock.

Every output of the two pairs except ``left_motion`` is compared in every cycle, and the motion banks' pins are compared as in ``mutant_15``. These are all that the pair drives in ``forktail``. While they agree, the rest of a mutant ``forktail`` sees exactly what the reference sees, so its ports agree too. Reset is asserted in the first cycle and free after it, so the proof covers a reset in mid-block, ``rst_n`` alone under traffic and an access in the first cycle after a reset. The registers start from zeros except the left column, which has no reset. Both copies start it from the same free contents.

The output comparison alone is not inductive, because the copies' ``left_motion`` differ whenever no block uses it. The miter states the argument above as assertions, which the induction proves together with the comparison:

- the lookup runs only while the front end is in ``FRONT_LOOKUP``, and from a passed check to the mark no pending entry covers the block;
- the valid queue entries run from ``queue_head`` to ``queue_tail``, and there are as many as ``results_waiting`` plus the blocks in the search (running, deciding or in the result queue), in the next-block slot and in the front end after its mark;
- from the mark until the block is done, no pending entry but the newest shares a left entry with the block, so while ``results_waiting`` is above zero the head is an older block;
- from the read until the block is done, both copies' ``left_motion`` equal the left column at the block's rows, for the rows that the block has;
- tiles and blending run only while a block with neighbors is formed, ``tile_index`` stays within its side's count and the left side is used only with ``block_left_avail``;
- the search starts a block only from a full slot, compares at phase ``block_groups`` + 8 only, and never holds a third result;
- every register of the two copies other than ``left_motion`` agrees. Induction has no signal correspondence, so these are listed too.

The engine is ``smtbmc`` with Z3, as k-induction of depth 1. The fault task (``mutant_90_fault.sed``) inverts ``read_phase`` in the load condition, so that ``left_motion`` is loaded only in the second phase of a four-entry above read and is stale for every other block. Induction cannot show a counterexample from reset, so the fault task is a bounded check with ``abc bmc3`` over 80 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - engine
     - verdict
     - time
   * - outputs and banks compared, no invariants
     - ``abc scorr; pdr``
     - no verdict at the 600 s limit (frame 22)
     - 600 s
   * - first invariants, each its own output
     - ``abc scorr; pdr``
     - FAIL on a wrong invariant (``next_valid`` low in ``FRONT_WAIT_HALF``), corrected
     - 113 s
   * - invariants, one output
     - ``abc scorr; orpos; pdr``
     - no verdict at frame 8, stopped
     - 264 s
   * - invariants
     - ``smtbmc yices``, depth 1
     - no verdict in the induction step, stopped
     - 625 s
   * - ``make proofs``
     - ``mutant_90``, ``smtbmc z3``, depth 1
     - PASS
     - 122 s, 134 s
   * - ``make proofs-fault``
     - ``mutant_90`` fault, ``abc bmc3``
     - FAIL, left-copy assertion at step 8
     - 13 s
   * - scratch run without the invariants
     - ``mutant_90`` fault, ``abc bmc3``
     - FAIL, output assertion at step 11 (``patch_mismatch_set``)
     - 14 s

::

   mutant_90         summary: engine_0 (smtbmc z3) returned pass for induction
   mutant_90         summary: successful proof by k-induction.
   mutant_90-fault   summary:   failed assertion front_end_miter._witness_.check_2954 at front_end_miter.sv:324.11-324.60 step 8

The last row shows that the fault reaches an output, one cycle after the first left patch beat is checked against the stale entry. In the project's run the assertion on the two ``left_motion`` copies fails first, in the cycle after the read.

The proof is much slower than the others. Z3 took between 122 s and 223 s in six runs of the same assertions, so ``make proofs`` now takes 2.5 to 4.5 minutes in all.

B0
~~

The proof's surroundings include ``search_ctrl.sv``, which the ECO patch changes. In B0 a center that stays clears ``block_groups`` for the step already begun, which breaks the assertion that a running block has 16 to 256 groups. We ran a scratch copy of the miter on B0's search control (``rtl/search_ctrl.sv`` with ``eco/rtl.patch`` applied, as ``make b0_src`` writes it). It needed the group-count assertion widened to allow a last step with no groups, and one more assertion: in the cycle after a compare-select that keeps the center, the block runs at phase 1 with its full group count. It passed in 181 s, and its fault task failed at step 8 as in A0. That run is not part of ``make proofs``, which reads ``rtl/`` only.

Figures
-------

The bench and its runs are unchanged, so sign-off's figures are too (``signoff run signoff/forktail.toml --only bench,mutants``, bench 16 of 16, mutants passed in 114 s). What changed is that every survivor now has an answer.

.. list-table::
   :header-rows: 1

   * - draw
     - before
     - after
   * - all modules
     - 29 of 30 caught, 15 unanswered
     - 29 of 30 caught, 15 proved
   * - control logic
     - 18 of 20 caught, 90 and 110 unanswered
     - 18 of 20 caught, 90 and 110 proved

Not checked
-----------

- The proofs are at P = 4, the configuration that is built. P = 2 was not run.
- They start from zeros, as sign-off's own mutant proofs do, and not from an arbitrary state of the registers without reset. ``mutant_90`` leaves only the left column free at the start.
- ``mutant_90`` leaves the outputs of the window store, the cost array and the register port free in every cycle. That allows more than the design does, so the proof holds for the design, but a failure there would first have to be checked against the real modules.

Mutant 93 in B0's draw
----------------------

B0's sign-off (``signoff/forktail_b0.toml``) left three survivors: 15 among the mutants drawn over all modules, 90 and 93 among those drawn in control logic. 15 and 90 are the mutants above, since ``nbr_motion.sv`` is the same in both revisions. The proof of 90 also reads ``search_ctrl.sv``, which the patch changes, and its B0 run is described under Mutant 90. 93 is ``nbr_pred.sv`` line 71, ``patch_push`` stuck at 1 in the load condition of the patch skid's main register. A0's draw made the same mutation, also numbered 93, and sign-off proved it equivalent there, so 110 was drawn in its place. ``nbr_pred.sv`` is not touched by the ECO patch.

The condition loads both ``patch_main_data`` and ``patch_main_last``. The mutant loads them from ``patch_data`` and ``patch_last`` in every cycle in which the main register is empty and nothing is popped, whether or not a beat is accepted. The RTL loads them only when a beat is pushed. The copies therefore differ only while ``patch_main_valid`` is low:

- the register becomes valid by a pop, which loads the same beat in both copies, or by a push into an empty skid, which loads ``patch_data`` in both;
- while it is valid, neither copy loads it except by a pop;
- every reader (``patch_mismatch_set``, ``tile_pixels`` and the end of the patch in the tile sequence) looks at it only under ``patch_pop``, which needs ``patch_main_valid``.

No output can differ, so no bench run can catch it.

Why B0's draw left it
~~~~~~~~~~~~~~~~~~~~~

Sign-off gives a surviving mutant two proofs. The first follows the mutant's difference through the whole design with ``pdr``, under a processor-time limit set by the model's size. The second is a miter of the two designs with signal correspondence and a bounded ``dprove``. On A0 the first proof closed in 0.6 s. On B0 the same proof was stopped at its limit at 11.8 s without a verdict, and the miter stopped at its bound of 8 frames. The miter cannot close because the two copies' ``patch_main_data`` really differ while the skid is empty, so signal correspondence keeps every register behind it apart. The mutation is the same in both revisions, and only the run time of the first proof differs. Its model holds the whole design, including the ECO's logic.

::

   A0 spread93.log   Property proved.  Time =     0.60 sec
   B0 spread93.log   15 : 0 2 9 12 16 14 10 9 17 33 19 56 53 94 93 952    31  1129     11.81 sec
   B0 proof93.log    No output failed in 7 frames.  Time =     0.01 sec
                     Reached limit on the number of timeframes (8).

Proof
~~~~~

``mutant_93`` is proved like 15 and 110, on a miter of ``nbr_pred`` and a copy made by ``tests/proofs/mutant_93.sed``, from reset with every output compared in every cycle. The miter also asserts that the copies hold the same ``patch_main_data`` and ``patch_main_last`` whenever the reference's ``patch_main_valid`` is set. That is the invariant of the argument above. Without it the proof was still open after 300 s, with ``pdr`` at frame 8. With it, signal correspondence merges every register and ``pdr`` closes at once. The fault task changes the same line to ``if (1'b1)``, so the main register is also overwritten while it holds a beat.

.. list-table::
   :header-rows: 1

   * - target
     - task
     - verdict
     - time
   * - ``make proofs``
     - ``mutant_93``
     - PASS
     - 10 s
   * - ``make proofs-fault``
     - ``mutant_93`` fault: the main register loaded in every cycle without a pop
     - FAIL, held-beat assertion at step 4
     - 22 s
   * - scratch run without the held-beat assertions
     - ``mutant_93`` fault
     - FAIL, output assertion at step 7
     - 21 s

::

   SBY [build/proofs/mutant_93] summary: engine_0 (abc pdr) returned PASS
   SBY [build/proofs/mutant_93-fault] summary:   failed assertion nbr_pred_miter._witness_.check_799 at nbr_pred_miter.sv:69.7-69.68 step 4

The last row shows that the fault reaches an output. In the project's run the held-beat assertion fails first, in the cycle after the held beat is overwritten.

.. list-table::
   :header-rows: 1

   * - B0 draw
     - before
     - after
   * - all modules
     - 29 of 30 caught, 15 unanswered
     - 29 of 30 caught, 15 proved
   * - control logic
     - 18 of 20 caught, 90 and 93 unanswered
     - 18 of 20 caught, 93 proved, 90 proved by a run outside ``make proofs``

Not checked
~~~~~~~~~~~

- The proofs run on ``rtl/``. They stand for B0 only while the ECO patch leaves ``nbr_pred.sv`` and ``nbr_motion.sv`` as they are. ``mutant_90`` needs B0's own run, because the patch changes ``search_ctrl.sv``.
- Sign-off still reports 93 as a survivor of B0's draw, because it does not read these proofs.
- The proof starts from zeros, as the others do.

The derivative's survivors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw on the low-power derivative (run ``signoff-lp-a0``) left survivors 16 and 90 in the neighbor motion fetch and 110 in the search control, and the draw on B0 on the derivative (run ``signoff-b0-lp``) 16, 90 and 93. They are the mutations of the released proofs ``mutant_15``, ``mutant_90``, ``mutant_110`` and ``mutant_93``, on the derivative's RTL, where ``left_motion``, ``left_store``, ``tile_pixels`` and ``filter_sums`` sit behind clock gates. ``make proofs DERIVATIVE=lp`` proves each on the derivative's copy of the RTL (``build/lp/src/rtl``) with its own sed script, which must change that copy. Each clock gate is modelled as the kit cell's latch and AND, and the proof script turns every register behind a gate into a register on ``clk`` with the gate's enable as its load enable; it stops if any gate is left. ``scan_en`` is left free in both copies. Survivor 90 matters here: with the condition stuck at 1 the mutant's ``left_motion`` still loads only when its gate opens, that is on the real condition, on reset or in scan, where the released mutant loaded in every cycle.

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - result
     - time
   * - ``lp_mutant_16``
     - abc scorr, pdr
     - PASS
     - 10 s
   * - ``lp_mutant_90``
     - smtbmc z3, 1-induction with the released invariants
     - PASS
     - 279 s
   * - ``lp_mutant_110``
     - abc scorr, pdr
     - PASS
     - 8 s
   * - ``lp_mutant_93``
     - abc scorr, pdr
     - PASS
     - 27 s
   * - each fault task
     - as the released ones
     - FAIL, an output or miter assertion at step 4 to 28
     - 10 to 64 s

The times come from a run beside other jobs on the machine (load 20 to 25). ``lp_mutant_90`` used 279 of its 600 s, where the released proof took 122 to 223 s. Sign-off still lists these survivors, since it does not read the proofs. B0 on the derivative changes neither ``nbr_motion.sv`` nor ``nbr_pred.sv``, so the derivative's 16, 90 and 93 stand for it as well.

Wide-window derivative
----------------------

Sign-off's mutants on the wide-window derivative's RTL (``build/wide/src/rtl``, run ``signoff-wide-a0``) left 16 and 90 in ``nbr_motion.sv``, which the wide patch does not touch, and 110 in ``search_ctrl.sv``, which it widens. The derivative's proofs ``lp_mutant_16`` and ``lp_mutant_90`` apply to it unchanged. The proof of 110 reads a miter of its own (``tests/proofs/wide_search_ctrl_miter.sv``) that builds both copies of the search control with a 128-pixel segment, since the derivative's miter takes the module's default of 64, and compares all 121 output bits in every cycle.

.. list-table::
   :header-rows: 1

   * - proof
     - engine
     - result
     - time
   * - ``lp_mutant_16``
     - abc pdr
     - PASS
     - 8 s
   * - ``lp_mutant_90``
     - smtbmc z3, k-induction
     - PASS
     - 297 s
   * - ``wide_mutant_110``
     - abc scorr, pdr
     - PASS
     - 10 s
   * - each fault task
     - as above
     - FAIL, a miter assertion at step 8 to 28
     - 13 to 19 s

``make proofs DERIVATIVE=wide`` took 5 min 17 s and ``make proofs-fault DERIVATIVE=wide`` 47 s, one proof at a time beside a sign-off run.
