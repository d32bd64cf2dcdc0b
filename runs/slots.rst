Issue slots for configuration commands and waiting releases
===========================================================

Two faults in the release slot logic that *Held completions in release order* (the run record) had changed: a
queue of held completions under a stalled output held off schedule and context commands, and held completions
that fell due together under requests with gaps waited for sparse free output cycles instead of asking for issue
slots. This record gives both faults as the testbench shows them, the mend in the intake and the completion
builder, the layouts built again from the mended RTL and the sign-off of all six configurations. The rules are in
*Interface of the ATS translation agent*, sections Configuration registers and Injection, and the mechanism in the
plan, section Slots and rates.

Faults
------

- The intake's slot arbiter granted fills, then releases, then schedule accesses, then context accesses, never two
  cycles running. The completion builder's release request stays up while more held completions wait than slots
  were granted in the last 8 cycles (at most 4), so whenever five or more wait. Under a stalled output the waiting
  completions cannot leave, and the request lasted as long as the stall, so a write to SCH_COMMAND or CTX_COMMAND
  got no slot and no write response. The configuration slave takes one write and one read at a time, so a read
  queued behind the command got no answer either.
- The release request's starve count restarted at every release into a free output cycle that no granted slot
  made, and a slot was asked for only once the count reached 4. With free cycles 4 or fewer cycles apart, a queue of
  waiting releases never asked, and the held completions left one per free cycle.

The testbench cases that show them (``+test=delay``, commits 867483a and 3614e1c), run in the simulator on the RTL
of commit bf122d8:

- ``commands_under_backpressure``: hits every cycle, a third of them held, ``tcpl_ready`` high one cycle in four.
  The first SCH_COMMAND and CTX_COMMAND writes are answered 595 cycles after their post, only after the last
  request has been accepted, and the ID read behind them 551 cycles after its post. The case's bound is 32 cycles.
- ``releases_with_gaps``: 40 holds on consecutive sequence numbers (the k-th held 60 - k cycles) among 300 hits
  that leave out every fourth cycle. 26 of the 40 leave after their Injection bound, the worst 137 cycles after
  its release against a bound of 90. With every third cycle left out, 9 of 40 are late (82 against 75 cycles).
  The reference model's release check fails on the same completions.

Mend
----

Commit cc5ac39:

- The arbiter grants fills, then schedule accesses, then context accesses, then releases. A fill asks at most once
  in 5 cycles and a configuration access at most once for each AXI4-Lite command, so releases take the slots that
  remain and neither side shuts the other out.
- A release into a free output cycle that no slot made keeps the starve count while other held completions wait,
  and restarts it only when none waits. A release into a granted slot keeps it as before.

A first try that counted on at such a release, instead of keeping the count, took the held rate at D = 96 from
100% to 90% of E/D in the delay test and was not kept.

The testbench on the mended RTL (merge e8511f0), in the simulator, every run of the bench passing:

.. list-table::
   :header-rows: 1

   * - case
     - RTL of bf122d8
     - mended RTL
   * - configuration commands under backpressure, writes answered after post
     - 595 cycles
     - 15 and 13 cycles
   * - ID read behind them, answered after post
     - 551 cycles
     - 11 cycles
   * - holds among gaps every fourth cycle: late, worst wait against its bound, least margin
     - 26 of 40, 137 against 90, -47
     - none, 68 against 88, +14
   * - holds among gaps every third cycle
     - 9 of 40, 82 against 75, -7
     - none, 55 against 74, +15
   * - worst wait of a third held with output stalls
     - 148 cycles
     - 149 cycles
   * - held rate at D = 96, 144, 192 and 384
     - 100% of E/D
     - 100% of E/D

The other held-completion figures (releases together, releases in the same cycle, the single hold among hits) are
unchanged. The injection-count revision's bench patch applies to the new tests without fuzz, and its twelve runs
pass on the patched copies of the mended RTL.

What the cases leave out:

- With gaps in the requests, the 40 holds fall due over 14 cycles (gaps every fourth cycle) and 20 cycles (every
  third), not in one cycle.
- ``releases_with_gaps`` fails if a fill or configuration access comes during its requests, so the bound's term
  for such slots is not exercised there.
- The bound of 32 cycles for configuration accesses is taken from the take, slot and reply timing of the
  specification and the plan with a margin of 15 cycles for register stages that the documents do not give. A
  slowdown of up to about 17 cycles on the mended RTL would still pass.
- Each case has one timing pattern per gap. The figures did not change with bench seeds 1, 2 and 5.

Layouts
-------

From the RTL of commit cc5ac39, every flow at 4 threads (flow reports, slack at SS for setup and FF for hold,
overflow in tracks at the end of the first global route, which the later passes cleared):

.. list-table::
   :header-rows: 1

   * - configuration
     - synthesized cells
     - routed instances
     - cell area (um2)
     - setup (ps)
     - hold (ps)
     - overflow
     - router violations
   * - base (``slots-base-1``)
     - 76,571
     - 110,896
     - 17,277
     - +11.4
     - +7.0
     - 1,995
     - 0
   * - 1.25 GHz grade (``slots-fast-1``)
     - 77,234
     - 111,354
     - 17,284
     - +20.6
     - +6.6
     - 2,573
     - 0
   * - low power (``slots-lp-1``)
     - 78,416
     - 107,906
     - 16,894
     - +51.9
     - +4.1
     - 369
     - 0
   * - compact (``slots-compact-1``)
     - 78,416
     - 101,450
     - 16,448
     - +57.5
     - +4.7
     - 1,038
     - 0

The base's synthesis gave 1,610 cells fewer than the RTL of commit bf122d8 in the same flow (78,181), for 0.1% less
area (59,737 against 59,810 um2). Its worst setup end in the flow's report is the release request itself, whose
input now takes the term for other waiting releases:

.. code-block:: text

   u_complete.rel_req_q$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1169.39  1157.46  11.93 (MET)

The late ECO (``slots-eco-1``) runs its scripts unchanged on the new base: 2 hold buffers added and 2 moved
(0.00% of the instances), the clock network unchanged by comparison, setup +11.4 ps and hold +7.0 ps. The
compact revision's route fix stage found no violation to mend.

The injection-count patch first ran unchanged (``slots-eco2-1``): 218 cells added with the 21 registers and 140
removed, repair at global route from -640.9 ps at SS (the new logic's unbuffered nets, worst end
``inject_count_q[15]``), 329 cells added in all (0.30%), setup +11.4 ps and hold +6.4 ps in its final report. Its
whole sign-off (``signoff-slots-eco2-1``) failed one check, the clock slew at TT:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1165 s
           fail slew/func/TT: 86.44 ps (at most 60), u_inject.any5_q$_DFF_P_/CLK; 25 of 25040 pins over
           fail slew/shift/TT: 86.44 ps (at most 60), u_inject.any5_q$_DFF_P_/CLK; 25 of 25040 pins over

The patch had put ``u_inject.any5_q`` at the mean place of its data neighbours, 83.9 um from every register of the
only leaf it may take (the gated clock of its siblings), and that wire slowed the whole leaf. The frozen clock tree
takes no new buffer, so commit 95ea232 moves a new register that lies more than 30 um from every sink of its chosen
leaf next to the nearest one before legalization, and chooses the leaves before the scan chains are joined. With
it (``slots-eco2-2``) ``any5_q`` and ``any4_q`` (45.3 um) move beside a register of their leaf and join its chain;
repair starts from -605.7 ps and adds 101 buffers and 3 hold buffers, removes 2 and resizes 18 cells; 320 cells are
added (0.29%) and 140 removed, the new registers sit within 3.5 ps of their leaves' mean arrival, and the final
report reads setup +11.4 ps and hold +6.3 ps.

Sign-off
--------

Whole runs with ``--record``, one at a time on 11 cores, on the layouts of commit 95ea232 and the bench of commit
e8511f0 (the bench is unchanged since; figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - configuration (run)
     - verdict
     - setup, func SS (ps)
     - hold, FF (ps)
     - port skew (ps)
     - IR drop
     - power (mW)
     - mutants
   * - base (``signoff-slots-base``)
     - SIGNOFF PASS, 28 checks
     - +21.7
     - +7.2
     - 20.6
     - 2.43%, 2.14%
     - 243.7
     - 30 of 30, 18 of 20 control
   * - late ECO (``signoff-slots-eco``)
     - SIGNOFF PASS, 29 checks
     - +21.7
     - +7.2
     - 20.6
     - 2.43%, 2.14%
     - 243.7
     - 30 of 30, 18 of 20 control
   * - 1.25 GHz grade (``signoff-slots-fast``)
     - SIGNOFF PASS, 28 checks
     - +25.2
     - +6.6
     - 20.6
     - 2.58%, 2.28%
     - 260.2
     - 30 of 30, 18 of 20 control
   * - injection count (``signoff-slots-eco2-2``)
     - SIGNOFF PASS, 29 checks
     - +21.2
     - +7.2
     - 20.7
     - 2.43%, 2.14%
     - 243.8
     - 30 of 30, 18 of 20 control
   * - low power (``signoff-slots-lp``)
     - SIGNOFF PASS, 28 checks
     - +60.5
     - +3.0
     - 33.3
     - 1.27%, 1.05%
     - 127.4
     - 29 of 30, 18 of 20 control
   * - compact (``signoff-slots-compact``)
     - SIGNOFF PASS, 28 checks
     - +58.6
     - +5.9
     - 34.0
     - 0.81%, 1.42%
     - 127.1
     - 29 of 30, 18 of 20 control

Against the runs of *Held completions in release order*: setup fell in the base and the late ECO (+42.4 to
+21.7 ps, worst end ``u_complete.due_park8_q``), and rose in the grade (+10.6 to +25.2 ps), the low-power revision
(+20.9 to +60.5 ps) and the compact revision (+53.7 to +58.6 ps). The low-power revision's hold at FF fell from
+5.6 to +3.0 ps and its port register skew from 40.9 to 33.3 ps; the compact revision's skew rose from 22.2 to
34.0 ps, within the bound of 42.55 ps. Power is within 1.5 mW of the earlier runs in every configuration. Mutants 95
and 97 (control) survive in every configuration as before, and mutant 12 of the memory clock gates in the low-power
and compact revisions. The bench figures of the earlier cases are unchanged but for the worst wait under stalls
(148 to 149 cycles) and the number of release order pairs judged in ``+test=delay`` (388,177 to 395,154, with the
new cases).

The injection-count revision's first whole run (``signoff-slots-eco2-1``, on the layout of ``slots-eco2-1``) failed
its clock slew as above, and passed every other check. In ``signoff-slots-eco2-2`` the worst clock slew at TT is
56.4 ps against 60 ps, at ``inject_count_q[5]`` on the leaf that took 16 of the new registers (37.7 ps in the base).

``make own-checks`` then passed on all six (exit 0) on the layouts of commit 95ea232: flow checks of every routed
layout, the fault runs of the flow check and of the wiring count, scan shift and capture, four-state reset, the
equivalence proofs, the floorplan and SLVT checks (placement utilization 64.1% in the base, 64.4% in the grade,
64.8% in the low-power revision and 68.0% in the compact revision; SLVT 7.7%, 8.0%, 5.2% and 5.4%), the clock
comparisons and their fault copies, and the compact revision's spare-cell fault. ``doc/spare_cells.csv`` was
written again from the compact revision's routed layout (146 groups, 1,460 cells, at new places).

``make eco2-faults`` and ``make release-narrow`` were not run; the latter and ``runs/release_1_3.sha256`` belong
to release 1.4 (commit ad720b9). One slip cost time without changing a result: a report target run with another
thread count re-made the placement stages of four layouts, since the thread count is part of each stage's inputs;
those stages were made again at 4 threads, and every final netlist, DEF and GDS hashed equal to the one signed off.
