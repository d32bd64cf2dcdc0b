Surviving mutants of the in-flight table
========================================

The mutants check (``signoff run signoff/ats.toml --only mutants``, RTL of commit 31afa70 with the intake change that
became de5a6e4) passed its bars but left two survivors in control logic, both in the in-flight table:

.. code-block:: text

   survivor 94 (control): rtl/ats_inflight.sv:59: u_inflight.inv_load stuck at 1 as the condition of
     'if (inv_load) begin', in the logic of u_inflight.central_pasid_q
   survivor 96 (control): rtl/ats_inflight.sv:191: u_inflight.late_match_q stuck at 1 in
     'slot_late ? late_match_q : match_q[e]', in the logic of u_inflight.g_entry[10].mark_set

Neither changes a port, so no test can catch them. We record here why, what the simulator showed, and how far the
proofs went. Mutant 94 is proved equal to the design. Mutant 96 is argued and checked to a bounded depth, and its
unbounded proof is still open.

Tests
-----

The invalidate run has two new parts, both written from the interface specification.

* Part G queues an invalidation of a page under a second PASID while the first one waits on ``ireq_ready``, and sends
  hits of both PASIDs one a cycle while the first is transferred and the second is allocated and compared.
* The late sweep fills the in-flight entries one at a time with long holds. Before each hold it sends ten hits of one
  page, which enter flight from three cycles before to one cycle after the first ``ireq_valid`` of an invalidation of
  that page. The invalidation is transferred in that same cycle. Hits under the invalidated PASID and under another
  PASID alternate. The sweep fails unless, on every entry, a hit of each PASID entered flight in the cycle before
  ``ireq_valid`` rose.

Both parts pass on the RTL and on hand-made copies of each mutant. To see that they reach the mutants, we counted in
an instrumented copy of the RTL the cycles in which each mutant could act.

.. list-table::
   :header-rows: 1

   * - run
     - central compare with a PASID other than the one presented (mutant 94)
     - entry 10 in its late slot under ``ireq_valid`` with no match (mutant 96)
   * - invalidate
     - 0
     - 1
   * - itag
     - 0
     - 1
   * - random, seed 1
     - 0
     - 3

Mutant 96 is reached in three runs and shows at no port. The condition that mutant 94 needs never occurs, and the
proof below shows that it cannot.

Why the ports cannot show them
------------------------------

*Mutant 94* loads ``central_pasid_q`` in every cycle. The ITag tracker loads the PASID of the presented invalidation
only while its presenter is idle, and the invalidation is loaded into the table in the cycle after the presenter
leaves idle. Between the load and the end of the invalidation, the PASID therefore does not change, and the mutant's
register holds the same value as the design's. Only two expressions read the register: the compare of a new
translation, which is gated by ``central_live``, and the group copies, which are read only while ``group_active_q`` is
set.

*Mutant 96* sets ``mark_set`` of entry 10 in its late slot while ``ireq_valid`` is high, even when the new translation
does not match. The mark register then loads ``mark_next``, which in that case equals the register itself. The only
change is ``clear_q[10]``, which is high for the one cycle that follows the late slot. That is two cycles after entry 10
was allocated. The completion of the new translation is built six cycles after the allocation. The previous occupant's
completion has already been transferred, because an entry is returned only after its transfer. No completion of
entry 10 is therefore at the build stage, a release candidate or in an output register in that cycle.

Proofs
------

With the equivalence tool, no proof was reached:

.. code-block:: text

   whole block, mutant against design:   INCONCLUSIVE (exit 2) ... no relation between the registers was found
   ITag tracker and in-flight table:     INCONCLUSIVE (exit 2) ... difference-under-a-guessed-pairing
                                         u_inflight.central_pasid_q_reg[0]@1
   same pair, design against itself:     EQUIVALENT (exit 0)

The tool pairs the registers by name and needs a relation that holds only while an invalidation is live, which it
did not find. ABC's ``dsec`` on the whole block ran out of time after 40 minutes for both mutants, and also for the two
observable control mutants below.

We then stated each argument as a property and checked it with Yosys and ABC. The harness folds every clock gate into
a flip-flop enable on ``clk``, so the design has one clock. It ties ``test_mode`` and ``scan_en`` low, gives the
``cfg_clk`` flip-flops a free load input, and cuts every memory macro. The cut turns the macro's read data into free
inputs and its input pins into outputs. The design starts from all zeros with every reset input free, as the mutants
check does. Each freed input only allows more behaviour than the block has, so a property proved here also holds for
the block.

.. list-table::
   :header-rows: 1

   * - property
     - scope
     - result
     - control
   * - 94: the mutant's register and its group copy equal the design's while ``central_live`` and
       ``group_active_q`` are set
     - ITag tracker and in-flight table, every other input free
     - proved: no failure in 2 frames, 2-step induction holds
     - shadow loaded under the inverted condition: fails at frame 2
   * - 96: one cycle after entry 10's late slot, no completion of entry 10 is built, a release candidate or in an
       output register
     - whole block
     - bounded: no failure in 35 frames; PDR undecided after 1,500 s, induction to depth 8 undecided
     - the same check five cycles later: fails at frame 21

Mutant 94 is therefore equal to the design at every port. This follows from the property and the two reads named
above. Mutant 96 is checked to 35 cycles from reset, of which the first 21 are needed to allocate entry 10 at all.

Open
----

* The unbounded proof of mutant 96 needs invariants that relate the busy entries of the intake to every place that
  holds an entry index in the completion builder: the build stages, the ordered queue, the parked entries, the release
  candidate and the output pair. Neither PDR nor plain induction found them.
* The harnesses and the script that folds the clock gates are not yet in the project, so these results cannot be
  repeated from it.
