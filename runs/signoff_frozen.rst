Whole sign-off run on the frozen outline
========================================

We ran ``make signoff`` once on the frozen outline as it stood (commit 31afa70, flow at 4 threads). The flow rebuilt the
layout of run route-e96-d exactly (setup +19.6 ps at SS, hold +5.5 ps at FF, no router violation), and the sign-off
command judged it in both modes at SS, TT and FF. The verdict was SIGNOFF FAIL, with 24 checks passed.

.. code-block:: text

   FAIL  structure    7 of 8 items passed
           fail pending/*: nothing fails under the pending row ats:structure: remove the row
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row ats:gatesim: remove the row
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/func/*/clk: nothing fails under the pending row ...: remove the row
   FAIL  rtl          4 of 6 items passed
           fail registers: 1 of 23940 registers' next states differ from the RTL: u_intake.ready_q
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/ats_inflight.sv:59: u_inflight.inv_load stuck at 1 ...
           note: survivor 96 (control): rtl/ats_inflight.sv:191: u_inflight.late_match_q stuck at 1 ...
   SIGNOFF FAIL ats (not signed off): 24 passed; failed: gatesim, rtl, structure, clocks; open: record

By class:

==========================  ==========================================================================================
class                       result
==========================  ==========================================================================================
setup                       passed, worst +38.2 ps at SS (func); +149.4 ps at TT, +200.3 ps at FF
hold                        passed, worst +0.7 ps at FF (``fill_data[46]`` into way 1's fill register); +11.7 at SS
port budgets                passed (slack and corners)
port register skew          passed, worst 17.6 ps from the mean (limit 42.55 ps); the pending row was stale
slew, capacitance, fanout   passed (electrical, 13 items)
antennas                    not applicable (the kit's LEF has no antenna rules)
DRC                         passed, on 171 of 851 windows
LVS                         passed (metal and vias traced to the cells' pins)
grid and IR                 passed, IR drop 2.42% (16.97 mV) of the 3% limit
structure                   passed; the pending row was stale
gate simulation             passed; the pending row was stale
rtl                         failed, because the RTL had changed under the run (intake admission, next record)
record                      open: no recorded run
==========================  ==========================================================================================

Every failure but rtl was a pending row under which nothing failed any more; the rows were removed. The rtl failure
comes from the intake admission change, written while the run went on, and is judged again on the new layout.

The one figure without margin is hold at FF. The worst path runs from ``fill_data[46]`` through its port buffer and a
hold buffer into way 1's fill register, which sits behind the way's clock gate and is clocked 35 ps after the launch
reference. The flow read the same class of paths about 5 ps better (+5.5 ps), so the clock-tree and global-route
hold repair now keeps 10 ps instead of 5.

The two surviving mutants are those argued unobservable in the earlier runs, and they are taken up by directed tests.
