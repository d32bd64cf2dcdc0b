Functional ECO: INJECT_COUNT on the late ECO's layout
=====================================================

The injection-count revision (``ats-eco2``) adds INJECT_COUNT at 0x034 to the late ECO's routed layout. It runs as
``make eco2`` on ``build/ats_eco/6_final.odb``, which it only reads, and writes its stages and the final files under
``build/ats_eco2``. The start is the late ECO of release 1.1 (commit 94f7646), 101,182 instances with fill, 98,026
without. Every run below is at THREADS=4 on the late ECO of that release.

The stages are:

* ``eco2-src`` and ``eco2-synth``: ``eco/eco2_rtl.patch`` and ``eco/eco2_bench.patch`` applied to copies of the RTL,
  model and bench, and the patched RTL synthesized with the base's settings (71,006 instances against the base's
  70,834). Only the 21 new registers are new by name; every other register keeps its name.
* ``eco2_0_edits``: ``scripts/eco_patch.py`` compares both netlists under random states and writes the edits.
* ``eco2_1_patch``: the edits on the database, placement of the new cells, clock leaves and scan chains of the new
  registers, legalization of the new cells alone, and incremental global routing of the nets whose pins changed.
* ``eco2_2_repair``: timing at global route, repair on the changed nets and their neighbours, and the gate for
  detailed routing.
* ``eco2_3_route`` and ``6_final``: incremental detailed routing, the router's check, fill, the finish's checks
  (scan chains traced from port to port included), and the netlists.

The patch
---------

``build/ats_eco2/reports/eco2_0_edits.rpt``:

.. code-block:: text

   round 1: 196 cells copied, 0 registers and outputs differ, 0 reused nets refused
   patterns         10240 random register and input states, test_mode=0 scan_en=0
   new registers    21
   changed registers 17
   cells copied     196
   cells removed    139
   nets reused      278

The 17 changed registers are ``rsp_rdata_q[15:0]`` and ``rsp_error_q`` of the configuration registers. Their cones
change more than the RTL does, since synthesis regroups the read multiplexer's AND-OR terms around the new select.
Of the copied gates, 53 lie in the cones of the new registers (the 16-bit incrementer, its increment and the
decode) and the other 143 only in those of the changed ones (the read multiplexer's regrouped terms and the response
flag).

Two versions of the script failed before this one. With uniform random states, the first took the data of
``rsp_rdata_q[3]`` and ``[7]`` for unchanged: the new term shows only when one select of 22 is set with its data,
which 2,048 such states met twice at most. Segments with one input in 8 or 32 set, and the rule that no net that a
new register reaches is matched, fixed that. The second version's sweep removed three gates that the copied logic
still used, and its own check found ``rsp_rdata_q[5]``, ``[6]`` and ``rsp_error_q`` differing under the second set
of states. The sweep now counts the new cells' loads.

Placement, clocks and scan
--------------------------

``build/ats_eco2/reports/eco2_1_patch.rpt`` and the stage's log:

.. code-block:: text

   eco2: 217 cells and registers added, 139 removed
   [WARNING DPL-9537] On the routed layout 97 cell(s) moved over 12 rows, eco2_cell285 by 40.4 um, since no place
   was free nearer.
   eco2: 544 nets routed anew, 139 nets without pins removed

The new logic gathers at the read multiplexer among the configuration registers, in the west strip near (30, 145) um,
where the rows were full. Legalization moved 97 new cells over 12 rows, many into the row below the macro band, and
none of the late ECO's cells. Global routing left 17 edges of overflow in the strip (the tightest gcells at 80%),
against none in the late ECO. A second attempt put one free site on each side of every new cell: 13 edges after
the patch, and 36 after repair as before, so it was not kept. Detailed routing then ended with no violation in the
first attempt, so the overflow cost nothing.

Red marks the added cells and blue the removed ones (``make eco2-image``, ``scripts/eco_picture.py``):

.. image:: ats_eco2_changes.png

New registers on their leaves, ``build/ats_eco2/reports/eco2_clocks.rpt`` (SS, extracted wires, ps):

.. code-block:: text

   register                        leaf                 load    arrival  leaf min  mean   max   offset
   inject_count_q[0]               clknet_leaf_278_clk  27->28    283.7   282.0  283.4  284.4   +0.3
   inject_count_q[10]              clknet_leaf_137_clk  24->25    289.4   284.9  287.7  290.2   +1.7
   inject_count_q[9]               clknet_leaf_137_clk  33->34    290.1   284.9  287.7  290.2   +2.4
   inject_inc_q                    clknet_leaf_281_clk  28->29    280.3   279.1  280.0  280.5   +0.3
   select_q[21]                    clknet_leaf_101_clk  29->30    286.2   285.0  286.1  286.6   +0.1
   u_inject.act_any_q              clknet_leaf_109_clk  26->27    291.1   289.3  290.2  291.0   +0.9
   u_inject.any4_q                 _028555_             24->25    291.7   290.3  291.7  292.0   -0.0
   u_inject.any5_q                 _028554_             24->25    292.6   291.6  293.3  293.7   -0.7

The count's 16 registers took two leaves, eight each (loads 27 to 34 after, against 44 at most in the block). Every
new register's clock arrives within 2.6 ps of its leaf's mean, at SS and at FF. ``any4_q`` and ``any5_q`` sit on the
gated leaves of the scheduler's action and transport stages. The clock comparison (``make eco2-clocks``) names the
21 as the only new sinks and finds no other change, and its copy with one clock buffer moved one site gives exactly
that one difference (``make eco2-clock-fault``).

The 17 count registers joined chain 27 (768 to 785 flops), ``select_q[21]`` and ``act_any_q`` chain 28 (769 to 771),
``any4_q`` and ``any5_q`` chain 29 (768 to 770). ``make eco2-scan`` shifts a pattern through all 32 chains of the
final netlist (``SCAN PASS: 32 chains, 849 cycles``).

Repair and timing
-----------------

Before repair the copied incrementer missed setup by 626 ps at SS: 14 gates of drive 1 from ``inject_count_q[0]``
to ``inject_count_q[15]``, spread by legalization, with slews of 130 to 170 ps. Repair on the 2,139 free nets and
1,194 free cells (every other net and cell, the registers and the clock network held) added 59 buffers, 3 hold
buffers and 8 Vt swaps of new cells. Timing in ps, each figure from its stage's own session:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - late ECO, final
     - eco2 at global route, before repair
     - eco2 at global route, after repair
     - eco2 final
   * - setup, func SS
     - +6.1
     - -626.0
     - +3.1
     - +6.1
   * - hold, func FF
     - +8.9
     - +3.6
     - +10.0
     - +8.9
   * - setup, shift SS
     - +423.4
     - +425.6
     - +426.5
     - +422.5
   * - hold, shift FF
     - +8.9
     - +3.6
     - +10.0
     - +8.9
   * - ``icpl`` out / ``tcpl`` out, setup SS
     - +110.7 / +89.3
     - -18.3 / -47.4
     - +96.2 / +75.3
     - +105.0 / +83.4
   * - global-route overflow (edges)
     - 0
     - 17
     - 36
     -
   * - router violations
     - 0
     -
     -
     - 0
   * - instances added and moved
     - 10 of 101,173 (against the base)
     -
     -
     - 278 of 98,026 (0.27%, against the late ECO)

The final figures are from ``make eco2-layout`` on extracted wires (``reports/6_final.timing.rpt``), the late ECO's
from its own report. The worst setup and hold paths of the revision are those of the late ECO, away from the change.
At the 38 registers that the patch added or reconnected, the worst setup slack is +117.5 ps at SS
(``select_q[21]``) and the worst hold slack +14.8 ps at FF (``any5_q``).

Equivalence
-----------

``make eco2-equiv``: the patched RTL against its synthesized netlist, the patched RTL against the final netlist, and
the synthesized netlist against the final netlist register by register, each EQUIVALENT with scan_en and
test_mode held at 0.

Sign-off
--------

Run ``signoff-eco2``: ``signoff run signoff/ats_eco2.toml --record`` on the layout of commit 1176ac6 with the bench
patch of commit 44fa66d (the checks' files of the run, unchanged since), THREADS=4. Its 29 figures are in
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 21 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 100 % (926 of 926), branches 99.282 % (415 of 418)
   PASS  mutants      all 30 of 30 caught, control 18 of 20 (survivors 94 and 96, as in the late ECO)
   PASS  gatesim      24 of 24 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           drop/VDD 2.4193 %, drop/VSS 2.1371 % (at most 3)
   PASS  drc          3 of 3 items passed (171 of 851 windows)
   figures: setup_slack_ns=0.013746 hold_slack_ns=0.005677 cell_area_um2=15942 power_mw=243.03
            eco_changed_cells_pct=0.28521
   SIGNOFF PASS ats-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's figures are those of the late ECO: setup +13.7 ps at SS and hold +5.7 ps at FF, on paths away from the
change, port register skew 37.3 ps, 243.0 mW. Its instance count (``frozen``) gives 278 added, 139 removed, none
moved or resized, 859 nets rerouted, and the goal 0.285% (against 97,611 placed cells less the added plus the
removed). The first partial run (``--only slack,electrical,clocks,frozen,goals``) failed ``frozen`` on one name:
the exception ``select_q?21?*`` did not match, since the check matches the database's escaped name
(``select_q\[21\]``); ``select_q*21*`` does.

Not run or not judged: no mutant of the default draw lies in the new logic. Three more draws (seeds 11 to 13, run
for review only) put one mutant there, the applying-action bit of ``ats_inject``, which the inject run catches; the
seed-12 draw fails the bar with 25 of 30 on survivors in the base logic. At this run, a read of INJECT_COUNT that
overlaps a write and a core reset on the exact edge of a read were not aligned by the bench; the next section adds
both.

The bench after release 1.2
---------------------------

The revision's bench and model patch (``eco/eco2_bench.patch``) gained directed checks inside the existing runs
(still 12), written from the interface specification by an author who did not read the revision's RTL. The model
now takes a translation's count only from the outcomes that its transferred completion matched, since the action
and the count come from one reading of the entry.

- ``+test=config``: 0x035 to 0x037 answered SLVERR for reads and writes. 45 reads of 0x034 beside a configuration
  write (to INV_ADDR_LO, INJECT_COUNT, CONTROL or SCH_COMMAND): 17 with the write first, 16 on the same edge, 12
  with the read first, under a stream that counts one translation a cycle; each count lies between the edge three
  after the read address handshake and the read's data handshake, each write answers OKAY and takes effect. Nine of
  them run in an idle pipeline with one translation built on the earliest take edge and one on the edge after the
  data handshake, so that exactly one value is right. Four more meet writes of 0 to CONTROL, whose translations
  must not count. The run fails if any of the three orders is not reached. The nine read-only registers, held at
  nonzero values (every ITag busy, three commands queued, one dropped race, one unexpected completion), each take
  four writes answered OKAY, and all nine read back unchanged after each.
- ``+test=reset_core``: nine reads whose core reset takes effect from three edges before to three after the read's
  take edge (``rst_n`` falling a quarter and three quarters of a cycle after an edge): SLVERR with zero when the core
  is in reset in the cycle after the take edge, else OKAY with the count held, each exact and each plan checked.
- ``+test=reset_cfg``: the wrap's 65,676 requests are accepted in 65,676 consecutive cycles while 0x034 is read 16
  times, so a read takes no issue slot.

Each new check was run once with a wrong expectation and failed (for example OKAY expected one reset offset too
early, a read-only write expected SLVERR, the write-overlap window cut to its lower end). ``+test=config`` now runs
24,789 cycles (13,227 before) and ``+test=reset_core`` 24,001 (21,641); the longest run, ``+test=reset_cfg``, took about 3 s. ``signoff run
--only design,bench,coverage,mutants`` on the new patch: design, bench, coverage (lines 100%, branches 99.28%) and
mutants (30 of 30, 18 of 20 in control, survivors 94 and 96) pass.

Run ``signoff-eco2-b``: ``signoff run signoff/ats_eco2.toml`` (whole, no bars added) at commit 4b5bba7 with this
bench, on the same layout as ``signoff-eco2`` (``1_synth.v``, ``6_final.def`` and ``6_final.v`` equal by SHA-256 to
the release 1.2 run's), THREADS=4, 50 minutes:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed (survivors 94 and 96, as before)
   PASS  record       31 of 31 items passed
   figures: setup_slack_ns=0.013746 hold_slack_ns=0.005677 cell_area_um2=15942 power_mw=243.03
            eco_changed_cells_pct=0.28521
   SIGNOFF PASS ats-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Faults in the revision's own RTL (``make eco2-faults``, ``eco/eco2_faults.sh``, THREADS=4, commit 4b5bba7): 13
faults written by hand into copies of the patched RTL, each through the bench:

.. code-block:: text

   ctx_ur_counted             caught   test=inject test=random,seed=2
   valid_ignored              MISSED   the bench passes
   no_core_clear              caught   test=inject test=reset_core
   race_not_counted           caught   test=inject test=itag test=config test=random,seed=2
   ur_not_counted             caught   test=inject test=random,seed=1 test=random,seed=2
   codes_6_7_counted          caught   test=inject
   schedule_not_applied       caught   test=delay test=inject test=config test=reset_core test=random,seed=1 test=random,seed=2
   empty_strip_not_counted    caught   test=inject test=config test=reset_core test=reset_cfg test=random,seed=1
   one_edge_early             caught   test=inject test=reset_core test=reset_cfg
   one_edge_late              caught   test=inject test=config test=reset_core test=reset_cfg
   wrap_at_15_bits            caught   test=reset_cfg
   upper_half_not_zero        caught   (all eight runs that read 0x034)
   not_decoded                caught   (all eight runs that read 0x034)
   eco2_faults: 12 of 13 faults caught

``valid_ignored`` drops ``valid7`` from the increment, leaving ``act_any & ~ctx_ur``. The scheduler clears its action
register outside the translation's valid cycle, so ``act_any`` is high only with ``valid7``, and the fault is
argued to change nothing. The equivalence tool, given the faulted RTL against the revision's synthesized netlist,
found no relation between the registers and ended INCONCLUSIVE; a second attempt with both resets named (held low
for 6 cycles) ran out of its search budget after 1,211 s, INCONCLUSIVE too. So the argument is not proved; the fault
stays in the list as a miss, and ``make eco2-faults`` ends with status 1.

Weaknesses of the new checks: the upper end of a write-overlap read's window is the data handshake, the only bound
the specification gives, so a design that took such a read a few edges later would pass; the order of a read and a
write on the same edge is open and both are accepted; no context or invalidation command write meets a count read;
the core-reset sweep runs on an idle bus with a count that stands still; ITAG_BUSY is held at all ones, so a write
that could only set its bits would not be seen; unaligned addresses other than 0x035 to 0x037 are not tested.

