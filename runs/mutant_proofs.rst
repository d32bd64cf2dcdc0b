Surviving mutants of the in-flight table
========================================

The mutants check passes its bars, but two control mutants in the in-flight table survive every bench run:

.. code-block:: text

   survivor 94 (control): rtl/ats_inflight.sv:59: u_inflight.inv_load stuck at 1 as the condition of
     'if (inv_load) begin', in the logic of u_inflight.central_pasid_q
   survivor 96 (control): rtl/ats_inflight.sv:191: u_inflight.late_match_q stuck at 1 in
     'slot_late ? late_match_q : match_q[e]', in the logic of u_inflight.g_entry[10].mark_set

Neither is closed: no directed test catches them and no proof from the project decides them. They stay open.

Tests
-----

Two parts of the invalidate run drive the states the mutants need, written from the interface specification. Part G
queues an invalidation of a page under a second PASID behind the first, with hits of both PASIDs one a cycle while the
first transfers and the second is compared. The late sweep takes the in-flight entries one at a time with long holds,
and on every entry sends hits under the invalidated PASID and under another one into flight from three cycles before
to one cycle after the first ``ireq_valid``. Both pass on the RTL and on hand-made copies of each mutant.

The original agent and each mutated agent were also run side by side in all 12 bench runs (seed 1), every output
compared at each clock. Neither mutant gave a mismatch. Mutant 96 acted in 7 cycles (1 in invalidate, 1 in itag, 5 in
random seed 1); the condition mutant 94 needs never occurred. The same harness found 59 ``tcpl_data`` mismatches in
the invalidate run when entry 10's ``mark_next`` was changed as well. The harness is not part of the project.

Why the ports do not show them
------------------------------

*Mutant 94* loads ``central_pasid_q`` in every cycle. The ITag tracker changes the presented invalidation only while
its presenter is idle, so from the load to the end of the invalidation the input holds the loaded value and the
mutant writes the same value again. The register is read only under ``central_live``, and its group copies only under
``group_active_q``.

*Mutant 96* raises ``entry_clear[10]`` for one cycle, two cycles after entry 10 is allocated, when the new translation
does not match; the mark registers load an unchanged value. The completion builder reads ``entry_clear`` at its build
stage, its waiting output register and its hold-buffer release, and none of them can hold a completion of entry 10 in
that cycle, because the entry was free until the allocation.

Proofs
------

``tools/mutant_proof.sh MUTANT [SCOPE]`` compares the original RTL with the mutated one with the equivalence tool,
sequentially from reset with ``test_mode_i`` low; only exit 0 is a proof.

=========================================  ==================================  =====================================
compared                                   scope                               result
=========================================  ==================================  =====================================
design against itself (control)            ``ats_inflight``                    equivalent, 5 s
mutant 96                                  ``ats_inflight``                    not equivalent at ``entry_clear[10]``
mutant 94                                  ``ats_inflight``                    not equivalent at ``entry_match[26]``
mutant 94, and the control                 ITag tracker and in-flight table    undecided in both, 514 s to 683 s
=========================================  ==================================  =====================================

At the table's own ports both mutants differ, since those ports take any input. At the joined scope the method gives
no decision, not even for the control. A property check outside the project (clock gates folded into enables, memories
cut) held mutant 94's register equal to the design's while an invalidation is live, by 2-step induction, and checked
mutant 96's argument to 36 cycles from reset without deciding it. Those harnesses are not in the project, so the
results cannot be repeated from it and are not counted as proofs.

Open
----

* Both mutants survive. A testbench assertion on ``entry_clear`` would catch 96, but it would restate the RTL rather
  than the specification, and was not added.
* An unbounded proof of 96 needs invariants that tie the intake's busy entries to every place that holds an entry
  index in the completion builder.
