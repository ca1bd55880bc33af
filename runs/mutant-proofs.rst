Mutant survivors
================

Sign-off's mutant check left three mutants alive in its fixed draw: 15 among the mutants drawn over all modules, 90 and 110 among those drawn in control logic. The bars were met with them (29 of 30 and 18 of 20 caught), but each survivor needs a test, a proof or a stated reason. None of the three changes an output, so no bench run can catch them. We proved two of them equal to the RTL and list the third.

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
     - none in any reachable state
     - listed, no proof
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

Each proof is an SBY run on a miter of the module and a copy that the proof's sed script makes from the RTL. Both copies start from zeros with reset asserted in the first cycle and take the same free inputs, including reset, and every output is compared in every cycle. The engine is ``abc pdr`` after ABC's signal correspondence (``scorr``), which merges the registers that the two copies share. For ``nbr_motion`` the two motion banks are cut out. Both copies read the same free bank data, and the proof asserts that they enable each bank in the same cycles and, when enabled, give it the same write flag, address and write data. Those are the conditions under which two real banks return the same data.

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

The mutant's copy therefore equals the one taken at the read whenever it is used, and no test can tell them apart. It is not proved. At the ``nbr_motion`` boundary the copies differ at once, because ``left_motion`` is a port. A proof at the top needs an invariant that ties ``results_waiting`` to the blocks in the front end, the next-block slot and the search's result queue across three modules. Sign-off's own attempt at the top was undecided, and we did not write that proof.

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
     - 18 of 20 caught, 110 proved, 90 listed

Not checked
-----------

- The proofs are at P = 4, the configuration that is built. P = 2 was not run.
- They start from zeros, as sign-off's own mutant proofs do, and not from an arbitrary state of the registers without reset.

Mutant 93 in B0's draw
----------------------

B0's sign-off (``signoff/forktail_b0.toml``) left three survivors: 15 among the mutants drawn over all modules, 90 and 93 among those drawn in control logic. 15 and 90 are the mutants above, since ``nbr_motion.sv`` is the same in both revisions. 93 is ``nbr_pred.sv`` line 71, ``patch_push`` stuck at 1 in the load condition of the patch skid's main register. A0's draw made the same mutation, also numbered 93, and sign-off proved it equivalent there, so 110 was drawn in its place. ``nbr_pred.sv`` is not touched by the ECO patch.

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
     - 18 of 20 caught, 93 proved, 90 listed

Not checked
~~~~~~~~~~~

- The proofs run on ``rtl/``. They stand for B0 only while the ECO patch leaves ``nbr_pred.sv`` and ``nbr_motion.sv`` as they are.
- Sign-off still reports 93 as a survivor of B0's draw, because it does not read these proofs.
- The proof starts from zeros, as the others do.
