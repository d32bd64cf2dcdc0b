Invalidation register after a core reset
========================================

The in-flight table compares every translation with one invalidation register, whose range and PASID are loaded
with each invalidation and have no reset. Only its active flag is reset. A flag reset to 1 would leave the range of
the last invalidation taken before a core reset live after it, until the next invalidation is transferred on ireq,
and a translation in that range would come back with R, W and X cleared. The interface specification (Resets) has
the core reset clear every core register, so after it no invalidation is in progress.

Gap
---

With the flag's reset value changed from 0 to 1 (``rtl/ats_inflight.sv``, line 50, on a copy), all 12 bench runs
passed on the RTL of commit 331e05d (run ``so-bench-fault-331e05d``). Every invalidation that the core reset test
takes before a reset is of a random page, and the translations after the reset are of pool pages, so none of them
lies in the live range. After power-up the register holds whatever its flops start with, so there the fault shows
only by chance. A reset after an answered invalidation leaves known contents, and that is the case added.

Test
----

``+test=reset_core`` has a nineteenth case (commit 326222c). A page that grants R, W and X is written for function A
and invalidated under its own PASID. The invalidation is transferred and answered, and ITAG_BUSY reads free before
the core reset. After the reset the contexts are written again and the page is translated once with its PASID,
before any new invalidation. The bench requires the completion's R, W and X to equal the entry's, and the reference
model, which forgets its invalidations at a core reset, judges the same completion with the exact rule. The
injection-count revision's bench patch carries the case too (commit d504dd7, its own reset case now the twentieth).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - ``+test=reset_core``
     - other 11 runs
   * - ``so-bench-fault-331e05d``: bench of 331e05d, on a copy with the fault
     - flag reset to 1
     - BENCH PASS (16,449 cycles)
     - BENCH PASS
   * - ``so-bench-fault``: bench of 1b5c3c7, on a copy with the fault
     - flag reset to 1
     - BENCH FAIL
     - BENCH PASS
   * - ``so-func-base``: bench of 1b5c3c7
     - unchanged
     - BENCH PASS (17,287 cycles)
     - BENCH PASS

The failing run's lines:

.. code-block:: text

   CHECK FAIL cycle 16973: tag a3a seq 1 accepted 16964: completion 00006c1fb0dbdf0a01881967ea110a3a expected
     00006c1fb0dbdf0a018f1967ea110a3a (care ffff...ffff, 1 choices, RWX rule    kept); differs in RWX(000/111)
   CHECK FAIL cycle 16974: core reset 18: page 40 translated after the reset with RWX=000, its entry grants 111, as
     if the invalidation taken before the reset were still in progress
   BENCH FAIL 1 model errors, 1 bench errors

The injection-count revision's patched bench fails in the same way on patched copies of the faulty RTL (run
``so-bench-fault-eco2``), and passes all 12 runs without the fault (run ``so-func-ats_eco2``).

Other runs
----------

With the new bench, the sign-off's lock, design, bench, coverage and mutants checks pass for the base, the grade,
the injection-count and the low-power revisions (runs ``so-func-*``), with the figures of the sign-off runs of
commit 95ea232: 100% of lines and 99.3% of branches, 30 of 30 mutants (29 of 30 in the low-power revision) and 18 of
20 in control, with the same survivors. The compact revision shares the low-power revision's RTL and bench. The six
layouts were built again at 4 threads from commit 1b5c3c7, whose RTL and flow are those of 95ea232, and their flow
reports give the same setup slack. The gatesim check (every run on the synthesized and final netlists, from three
random starts and from all ones) passes on all six (runs ``so-gatesim-*``, 24 of 24 items each). No other check was
run again, and no whole sign-off run was made with the new bench.

Weaknesses
----------

- The translation of pages[0] in the first cycle after the reset is answered UR, because the contexts are not yet
  written again. The case therefore catches a register that stays live until the contexts are written, as this
  fault does, and not one live for a few cycles only.
- One shape of invalidation is tried: one page, order 0, PASID valid, function A. No range, no invalidation of all
  PASIDs, no translation with the default PASID and no global page.
- The cases that reset while an invalidation is queued, waiting or just transferred still invalidate random pages,
  so no covered page is translated after those resets.
- A reset fault in the group copies of the register alone would last one cycle and is not caught.
