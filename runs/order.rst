Held completions in release order
=================================

Held completions (schedule actions hold and race) waited far past their release under traffic. This record
gives the fault as the testbench now shows it, the mend in the completion builder, the layouts that followed and
the sign-off of all six configurations. The rules are in *Interface of the ATS translation agent*, section
Injection, and the mechanism in the plan, section Slots and rates.

Fault
-----

Two causes in ``ats_complete``:

- The release candidate was the lowest-numbered due entry. A due completion in a high entry lost every free
  output cycle to lower entries that kept falling due.
- One slot request served every due release. It restarted its starve count at each release and asked nothing
  for 8 cycles after a grant, so releases that fell due together got one issue slot about every 14 cycles.

The testbench cases that show it (``+test=delay``), run on the RTL of release 1.4 (commit 6174202) with the new
tests and model (commit 2f6c63d):

- Three holds of 30 on sequence numbers 50 to 52 under a hit every cycle leave 12, 25 and 38 cycles after their
  releases; sequence 52 misses its bound of 28.
- A third of 6,000 requests held (D = i mod 40) with ``tcpl_ready`` low for 100 cycles in every 300: the worst
  held completion leaves 8,896 cycles after its release, 89 exceed the case's bound of 666 cycles, and 69 are
  still waiting when the last request is accepted.
- ``+test=backpressure``: 85 completions of the 96 holds released together in its first phase exceed the
  Injection bound.
- The release order check (model, commit d1ca5d1) fails 414 pairs in ``+test=delay`` and 2 in ``+test=inject``.

Mend
----

Commit 3f6add5, with the searches of commit bcf0c70:

- Entries that become ready in the same cycle form a numbered group, and groups leave in the order they formed,
  lowest entry first within a group. The head group and the next are entry masks; a group is matched by its
  number (8 bits, more than the 96 entries) only when it moves up to second place.
- The slot request goes on while more completions wait than slots were granted in the last 8 cycles, and a
  release into a granted slot does not restart the starve count. A lone release still asks after 2 cycles
  without a free output cycle, so the figures at D = 96 to 384 and the single hold among hits (12 cycles) stay.
- The next candidate is found for both outcomes of the cycle's release by a seven-step tree (``ats_lowest``), and
  the release selects the index.

The testbench on the mended RTL (commit 12cf6e2, every run of the bench passing):

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4 RTL
     - mended RTL
   * - three holds released in consecutive cycles, waits after release
     - 12, 25, 38 cycles
     - 12, 13, 14 cycles
   * - a third held with output stalls, worst wait after release
     - 8,896 cycles
     - 148 cycles
   * - four, eight and two holds released in the same cycle (new case)
     - not run
     - 12 to 18, 12 to 26 and 12 to 14 cycles
   * - held rate at D = 96, 144, 192 and 384
     - 100% of E/D
     - 100% of E/D
   * - held rate at D = 16 to 64 (a scratch copy of the delay test, not committed)
     - one a cycle
     - one a cycle

The mutation run on the first mended RTL left one survivor in the new logic: the head group's size tree with
the deeper levels' counts dropped, which takes two members in neighbouring entries for one. The case with holds
released in the same cycle kills it, and the next mutation run (``--only lock,design,bench,mutants,coverage``)
left only mutants 95 and 97, the two control mutants that survived before.

First layouts
-------------

Run ``order-base-1`` (RTL of commit 3f6add5): synthesis gave 77,656 cells (release 1.4's RTL: 70,834 in the same
flow), and the flow stopped at its gate before detailed routing with setup at -45.8 ps at global route (TNS
-2,868.6 ps, hold +9.9 ps). Every failing end was a ``u_intake.busy_q`` flop behind the ripple search for the
lowest idle entry, about 30 AO331 and OA331 gates:

.. code-block:: text

   u_intake.busy_q[94]$_DFF_P_/D (SDFHx4_ASAP7_75t_L)  -48.44 (VIOLATED)
   u_intake.busy_q[86]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)  -46.59 (VIOLATED)
   ...
   33 ends violated

That search met 851 ps by 1.8 ps in release 1.4's base and had nothing to do with the change; the extra logic
moved it past the edge. Run ``order-compact-1`` (same RTL) reached -269.5 ps after the clock tree's repair at the
hold buffer's read address: the ripple priority encoder of the next candidate, behind the output's room signal,
then eight inverters to the two register files. The low-power revision started its repair at -301.1 ps and was
stopped.

Commit bcf0c70 puts both searches in log depth: the next candidate as above, and the idle entry by the prefix-OR
search that the grade and the revisions already used, now in every configuration without its define.

Layouts
-------

From commit bcf0c70's RTL, every flow at 4 threads (flow reports, slack at SS for setup and FF for hold, overflow
of the first global route):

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
   * - base (``order-base-2``)
     - 78,181
     - 110,966
     - 17,117
     - +42.6
     - +6.5
     - 242
     - 0
   * - 1.25 GHz grade (``order-fast-2``)
     - 76,953
     - 107,999
     - 17,029
     - +19.0
     - +2.4
     - 3,024
     - 0
   * - low power (``order-lp-2``)
     - 76,624
     - 107,682
     - 17,049
     - +17.9
     - +4.7
     - 2,278
     - 0
   * - compact (``order-compact-2``)
     - 76,624
     - 99,325
     - 16,311
     - +51.4
     - +5.3
     - 3,085
     - 0

The late ECO (``order-eco-2``) runs its scripts unchanged on the new base: 5 hold buffers added, nothing moved,
the clock network unchanged by comparison, setup +42.6 ps and hold +6.5 ps in its final report.

The injection-count patch first stopped at its gate (``order-eco2-1``): setup -76.4 ps at global route after
repair, TNS -1,668.2 ps, at the read data and count registers. The patch had hung 25 new cells on the output of an
AOI21 at the end of the retired-count adder, a net whose values under every pattern equal the inverted core reset
that the new logic needs, but which arrives 745 ps into the cycle:

.. code-block:: text

   u_itag.state_q[20] ... FAx1 x4, MAJx2 x3 ... _134716_/Y (AOI21x1)   1094.8
   load_slew46644/Y (BUFx6f, 25 loads)                                   1129.3
   eco2_cell136/Y (AO32x2)                                               1206.9
   u_config.u_regs.rsp_rdata_q[15]/D                              slack  -76.4

A second repair round that let the cells on the missing paths be resized gained nothing (10 threshold swaps,
-73.9 ps) and was not kept. The patch now takes, of the routed nets with one signature, the one fewest gates
behind a register or port (commit 7f33b53). With it (``order-eco2-2``) setup at global route is +23.1 ps after
repair and hold +9.5 ps; the final report reads +45.2 ps and +7.0 ps. The patch copies 199 gates, removes 142 and
adds 226 cells in all (0.20% of the late ECO's instances), and its 21 registers lengthen chains 27, 28 and 29 to
808, 818 and 805 flops.

The release order adds 1,078 registers (25,019 against 23,941) and about 840 um2 of synthesized area. The base's
placement holds 64.8% of its placeable rows (66% planned); with 17,281 hold buffers and the clock tree the routed
layout holds 71.4%. The compact revision's route fix stage found no violation to mend.

Checks changed
--------------

- The floorplan check judged utilization on whatever layout it read. The late ECO's pin check reads a routed
  layout, where the clock tree and hold buffers (18,960 cells, 1,610 um2) took the figure to 71.4% against the
  planned 66%. Cells named ``hold*``, ``clkbuf*`` and ``clkload*`` are now counted apart in a note; the late
  ECO's layout reads 64.7%, and fails with a target of 62%.
- The floorplan check traced a scan chain through at most 12 buffers and inverters. The low-power revision's
  placement has 13 between a bank's last flop and ``scan_out[30]``, so the check reported a broken chain that the
  flow's chain report traces whole; it now follows 32.
- The injection-count revision's bench patch was rebased onto the new tests by a three-way merge (7 of 31 hunks
  had failed); its lock, design and bench pass on the patched copies.

Sign-off
--------

Whole runs with ``--record``, one at a time on 11 cores, on the layouts and bench of commit 7f33b53 (figures in
``runs/signoff.csv``):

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
   * - base (``signoff-order-base``)
     - SIGNOFF PASS, 28 checks
     - +42.4
     - +4.1
     - 28.5
     - 2.43%, 2.14%
     - 243.3
     - 30 of 30, 18 of 20 control
   * - late ECO (``signoff-order-eco``)
     - SIGNOFF PASS, 29 checks
     - +42.5
     - +3.5
     - 28.6
     - 2.43%, 2.14%
     - 243.3
     - 30 of 30, 18 of 20 control
   * - 1.25 GHz grade (``signoff-order-fast``)
     - SIGNOFF PASS, 28 checks
     - +10.6
     - +2.6
     - 17.9
     - 2.59%, 2.27%
     - 260.5
     - 30 of 30, 18 of 20 control
   * - injection count (``signoff-order-eco2``)
     - SIGNOFF PASS, 29 checks
     - +43.7
     - +4.5
     - 28.6
     - 2.43%, 2.14%
     - 243.3
     - 30 of 30, 18 of 20 control
   * - low power (``signoff-order-lp``)
     - SIGNOFF PASS, 28 checks
     - +20.9
     - +5.6
     - 40.9
     - 1.24%, 1.04%
     - 128.9
     - 29 of 30, 18 of 20 control
   * - compact (``signoff-order-compact``)
     - SIGNOFF PASS, 28 checks
     - +53.7
     - +5.7
     - 22.2
     - 0.92%, 1.42%
     - 127.1
     - 29 of 30, 18 of 20 control

Against release 1.4's runs: setup rose in the base (+9.1 to +42.4 ps) and the compact revision (+27.0 to +53.7 ps)
with the log-depth searches, and fell in the grade (+40.4 to +10.6 ps) and the low-power revision (+37.6 to
+20.9 ps). The low-power revision's power rose from 127.2 to 128.9 mW and the compact revision's fell from 127.7 to
127.1 mW, both under their goals. The low-power revision's port register skew is 40.9 ps against the bound of
42.55 ps (35.3 ps before). Mutants 95 and 97 (control) survive in every configuration as before, and mutant 12 of
the memory clock gates in the low-power and compact revisions.

``make own-checks`` then passed on all six (exit 0): flow checks of every routed layout, the fault runs of the
flow check and of the wiring count, scan shift and capture, four-state reset, the equivalence proofs (three for the
injection-count revision, which also prove the net that its patch reuses), the floorplan and SLVT checks, the
clock comparisons and their fault copies, and the compact revision's spare-cell fault.

The ECO's scripts, the injection-count patch and the compact revision's route fix stage ran unchanged but for the
patch's net choice. ``make release-narrow`` and ``runs/release_1_3.sha256`` belong to release 1.4 and were not run.
