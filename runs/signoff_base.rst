Whole sign-off run on the base after the intake change
======================================================

The layout of run route-e96-e (commit 1733aba: the intake admission change, 10 ps of hold margin in the repair,
flow at 4 threads) was judged by a whole run of ``make signoff`` from a clean checkout of that commit, with
``--record``. Every check passed. The only failure was the pending row for ``record``, under which nothing failed
any more, so the row was removed and the figures of ``runs/signoff.csv`` come from this run.

.. code-block:: text

   PASS  rtl          7 of 7 items passed
           note: not a full proof: 10 of 77378 compare points rest on 20000 random cycles (u_itag.retired_inc_q[0], ...)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 171 of the die's 851 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/ats_inflight.sv:59: u_inflight.inv_load stuck at 1 ...
           note: survivor 96 (control): rtl/ats_inflight.sv:191: u_inflight.late_match_q stuck at 1 ...
           note: survivor 106 (control): rtl/ats_complete.sv:420: u_complete.race_done_onehot[10] stuck at 0 ...
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row ats:record: remove the row
           note: 28 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ats (not signed off): 28 passed; failed: record

Figures against the run on the frozen outline before the change (``signoff_frozen.rst``):

==================================  ===============  ===============
figure                              signoff-frozen   signoff-base
==================================  ===============  ===============
setup, func SS                      +38.2 ps         +9.1 ps
setup, func TT / FF                 +149.4 / +200.3  +160.8 / +208.0
hold, func FF                       +0.7 ps          +5.7 ps
hold, func SS / TT                  +11.7 / +7.2     +16.5 / +15.0
port register skew (limit 42.55)    17.6 ps          37.4 ps
clock skew / latency at SS          33.5 / 319 ps    64.9 / 301 ps
IR drop, worst rail                 2.42%            2.42% (VDD; VSS 2.14%)
power (workload)                    243.9 mW         243.0 mW
synthesized cells                   71,967           70,795
cell area                           15,899 um2       15,922 um2
control mutants                     18 of 20         17 of 20
==================================  ===============  ===============

The 10 ps hold margin took sign-off hold at FF from +0.7 to +5.7 ps, at the cost of setup margin at SS, which the
flow read at +1.8 ps and sign-off at +9.1 ps. The scan shift and capture, four-state reset, equivalence, floorplan and
SLVT (4.7%) checks passed on the same layout.

What stays open: the three surviving control mutants need directed tests, and DRC is judged on a sample of 171 of
851 windows.
