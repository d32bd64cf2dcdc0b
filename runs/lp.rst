The low-power revision
======================

The low-power revision (``ats-lp``, ``make lp``, ``build/ats_lp``) is the base at the base's constraints,
outline, pins and macro places, judged by ``signoff/ats_lp.toml``: the base's limits with power at TT in the
functional mode on the whole workload run of the bench, and the goal ``power_mw`` at most 225 (7.5% under the
base's 243.0 mW). Every run below is at 4 threads. The tables by kind and by unit are made by
``scripts/power_breakdown.py`` from a sign-off run's ``power/instances.tsv``, its ``report.json`` and the
routed netlist that it read.

.. figure:: ats_lp_layout.png

   The routed layout of run lp-3 (commit 366ac7d), supply grid hidden.

The base's power
----------------

Whole sign-off run ``signoff-base`` of the base (``build/signoff/ats``, layout of release 1.2, the same bytes
as release 1.0):

Run figures (mW): power 243.0, internal power 154.9, switching power 11.9, leakage power 5.2, clock power 7.7, sequential power 15.7, combinational power 7.0, macro power 212.6

.. list-table:: By kind (mW at TT on the workload)
   :header-rows: 1

   * - kind
     - cells
     - internal and switching
     - leakage
     - total
   * - memory macros
     - 39
     - 136.56
     - 5.03
     - 141.59
   * - memory clock gates
     - 0
     - 0.00
     - 0.00
     - 0.00
   * - register clock gates
     - 360
     - 0.35
     - 0.01
     - 0.36
   * - clock buffers and inverters
     - 1425
     - 7.35
     - 0.01
     - 7.36
   * - registers
     - 23941
     - 15.59
     - 0.07
     - 15.65
   * - hold buffers
     - 16078
     - 0.84
     - 0.00
     - 0.84
   * - other data logic
     - 55659
     - 6.12
     - 0.06
     - 6.18
   * - memories' fixed figures
     - 
     - 
     - 
     - 71.00
   * - total
     - 97502
     - 
     - 
     - 242.98

.. list-table:: By unit (mW at TT, memories' fixed figures not included)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - u_lookup
     - 10544
     - 113.49
   * - u_complete
     - 18733
     - 20.80
   * - u_intake
     - 3542
     - 18.15
   * - u_inflight
     - 48451
     - 9.19
   * - u_inject
     - 932
     - 7.34
   * - u_itag
     - 11685
     - 1.76
   * - u_config
     - 3509
     - 1.20
   * - u_cfg_rst_sync
     - 22
     - 0.04
   * - u_core_rst_sync
     - 14
     - 0.02
   * - (top level)
     - 70
     - 0.00

.. list-table:: Leakage by threshold voltage (mW at TT)
   :header-rows: 1

   * - cells
     - count
     - leakage
   * - LVT
     - 29097
     - 0.08
   * - RVT
     - 63791
     - 0.01
   * - SLVT
     - 4575
     - 0.06
   * - memories
     - 39
     - 5.03

Reading the table:

- The 39 memories draw 141.6 mW from their Liberty views, and the run adds the specification's fixed
  figures (32 x 2.0 + 7 x 1.0 = 71.0 mW) to the macro group. So the memories take 212.6 of the 243.0 mW, and
  the logic, its clock network and its hold buffers only 30.4 mW (clock 7.7, sequential 15.7,
  combinational 7.0). The 225 mW goal cannot be met in the logic alone: all of it is 30.4 mW, and 18 mW must
  go.
- Of the memories' 136.6 mW of internal and switching power, 135.9 mW is their clock pins. Each memory clock
  pin (one on a single-port SRAM, ``wclk`` and ``rclk`` on a register file: 43 pins) costs the Liberty's
  1.345 pJ a transition, 3.16 mW at 1.175 GHz, whether the memory is accessed or not; the other pins cost
  0.013 pJ a transition.
- The memories are clocked on every ``clk`` edge in the base, but the workload's activity (the run's
  ``activity/activity.tcl``, from its gate-level simulation of the routed netlist) shows that they act on few:
  the 32 lookup banks have ``ce_in`` high on 6.8 to 16.2% of the run (9.6% on the mean); the completion's hold
  register files have ``wen_in`` and ``ren_in`` low through the whole run; the queue register files never
  write (``wen_in`` low) and read on 72% of it; the schedule SRAMs and the context SRAM are enabled on 72%.
- Hold buffers: 16,078 cells, 0.84 mW on the workload (2.0 mW in the flow's own report at default
  activity); 12,721 of them sit on scan connections (the flow's hold report), padded though most met hold.
- Clock buffers and inverters: 1,425 cells, 7.4 mW; 360 register clock gates 0.4 mW. The ``clk`` tree's
  insertion delay at SS is 300.7 ps (``clock_latency_ns``), 35% of the period.
- Leakage is 5.2 mW, of which 5.03 mW is the memories' Liberty leakage; the standard cells leak 0.15 mW
  (LVT 29,097 cells, RVT 63,791, SLVT 4,575: 4.7%).

The plan of savings
-------------------

In the order of the breakdown:

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - estimate
   * - a clock gate in front of each memory clock pin, opened by the memory's own enable (``ce_in``,
       ``wen_in``, ``ren_in``) or by ``test_mode``; in the RTL under the define ``ATS_MEMORY_CLOCK_GATES``,
       placed by the flow where the base put each memory's clock buffer
     - 135.9 mW of memory clock pins toggling on every edge while the memories act on few
     - -114.7 mW: 3.16 mW x (1 - enabled share of the run) over the 43 pins, from the base run's activity
       (banks -91.4, hold register files -12.6, queue writes -6.3, queue reads, schedule and context -3.6);
       the 43 gates' own clock pins add back well under 1 mW, and the 39 memory clock buffers go
   * - hold repair that pads only the ends under the margin (``hold_missed_only``, the 1.25 GHz grade's
       repair), at the base's 10 ps margin
     - 16,078 hold buffers, most on scan connections that met hold
     - about -0.6 mW of the hold buffers' 0.84 mW, and fewer cells in the rows
   * - clock tree, threshold voltage and sizing recovery
     - 7.4 mW of clock buffers, 0.15 mW of standard-cell leakage
     - not planned for the first run: after the memory gates the goal has a wide margin (estimate
       128 mW); taken up only if the run misses it

The memory clock gate changes no behavior: the memory models act only on an edge with the enable high and
hold contents and outputs on any other, so a gate that passes exactly those edges leaves every read and
write as it was. The equivalence tool compares the memories as black boxes, whose clock pins differ, so the
change carries row 58 of *Design review of the ATS translation agent* and an assertion in each memory wrapper
that no edge reaches the memory without its enable or the test enable; the bench's runs show the other
direction, since a memory that missed an enabled edge would return wrong data.

Run lp-1: memory clock gates and hold repair of missed ends
------------------------------------------------------------

Commit b16ccc5 (``make lp``, 4 threads): both changes of the plan. The clock tree step took the 43 gates' clock
pins off the tree and set each gate beside the register leaf nearest its memory's clock pin (6.7 to 101.3 um
from it; the north banks' pins are farthest); after four rounds of feeding late gates one level higher, the
memories are clocked from 31.2 ps before to 26.4 ps after the registers' mean at SS (the base: 44.2 before to
15.2 after). Routing left no router violation.

Power (``--only power`` run ``signoff-lp-power1`` on this layout): 127.8 mW, 115.2 mW under the base.

Run figures (mW): power 127.8, internal power 40.2, switching power 11.5, leakage power 5.2, clock power 7.2, sequential power 15.7, combinational power 7.2, macro power 97.8

.. list-table:: By kind (mW at TT on the workload)
   :header-rows: 1

   * - kind
     - cells
     - internal and switching
     - leakage
     - total
   * - memory macros
     - 39
     - 21.75
     - 5.03
     - 26.78
   * - memory clock gates
     - 43
     - 0.16
     - 0.00
     - 0.16
   * - register clock gates
     - 360
     - 0.33
     - 0.01
     - 0.34
   * - clock buffers and inverters
     - 1153
     - 6.65
     - 0.00
     - 6.66
   * - registers
     - 23941
     - 15.61
     - 0.07
     - 15.68
   * - hold buffers
     - 14405
     - 0.74
     - 0.00
     - 0.74
   * - other data logic
     - 56161
     - 6.40
     - 0.07
     - 6.47
   * - memories' fixed figures
     - 
     - 
     - 
     - 71.00
   * - total
     - 96102
     - 
     - 
     - 127.83

.. list-table:: By unit (mW at TT, memories' fixed figures not included)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - u_lookup
     - 10328
     - 21.56
   * - u_inflight
     - 47620
     - 9.39
   * - u_intake
     - 3672
     - 9.22
   * - u_complete
     - 18769
     - 8.19
   * - u_inject
     - 915
     - 5.53
   * - u_itag
     - 11402
     - 1.77
   * - u_config
     - 3286
     - 1.12
   * - u_cfg_rst_sync
     - 23
     - 0.04
   * - u_core_rst_sync
     - 17
     - 0.02
   * - (top level)
     - 70
     - 0.00

.. list-table:: Leakage by threshold voltage (mW at TT)
   :header-rows: 1

   * - cells
     - count
     - leakage
   * - LVT
     - 29183
     - 0.08
   * - RVT
     - 61783
     - 0.01
   * - SLVT
     - 5097
     - 0.07
   * - memories
     - 39
     - 5.03

The memories' Liberty power fell from 141.6 to 26.8 mW, as estimated (-114.7); the gates cost 0.16 mW and the
clock buffers fell from 7.4 to 6.7 mW, since the 39 memory clock buffers went. The hold buffers fell only from
16,078 to 14,405 (0.84 to 0.74 mW): at the base's 10 ps margin most scan connections truly miss hold at FF.

Timing (the flow's report on extracted wires): setup -35.2 ps at SS (TNS -78.1 ps, three ends), hold +8.6 ps
at FF. The three ends are the base's free-entry search, ``u_intake.busy_q[92]`` to ``u_intake.busy_q[73]``,
``[11]`` and ``[78]``: 801.4 ps of data path (the base's 803.2 ps), but launched at 368.1 ps and captured at
309.2 ps (21.2 ps of common path), where the base launched at 312.2 and captured at 269.5 (36.7 ps common).
The skew is 31.7 ps worse; the logic is the same. The tree differs since 43 sinks changed (its latency at SS
304.2 to 326.4 ps against the base's 289.2 to 316.0), and the routed repair counted the search's ends as out of
reach. The base met this path by 1.8 ps in its own flow report: it has no margin against any change of the tree.

Run lp-2: the grade's entry search
----------------------------------

Commit bc94c9c: ``ATS_ALLOC_TREE`` as well, the grade's log-depth search for the free entry, which picks the
same entry in the same cycle (review row 36; an assertion in ``ats_intake`` compares both searches in every
bench cycle). Nothing else changed. The flow's report: setup +41.6 ps at SS (``u_intake.slack_q[7]``), hold
+4.1 ps at FF, no router violation, 100,410 instances. The same layout built again in ``build/ats_lp`` from the
committed files gave the same ``1_synth.v``, ``6_final.def`` and ``6_final.v`` (SHA-256).

Sign-off ``--only slack,electrical,power,clocks`` (run ``signoff-lp-r2``): all pass. Setup +44.5 ps at SS
(``treq_valid`` to ``u_intake.slack_q[7]``), hold +0.5 ps at FF (``fill_data[109]`` to
``u_lookup.g_way[2].u_way.fill_entry_q[109]``; the next three are fill inputs too), port register skew within
5%, 127.2 mW.

Run figures (mW): power 127.2, internal power 39.9, switching power 11.2, leakage power 5.2, clock power 7.0, sequential power 15.6, combinational power 6.9, macro power 97.8

.. list-table:: By kind (mW at TT on the workload)
   :header-rows: 1

   * - kind
     - cells
     - internal and switching
     - leakage
     - total
   * - memory macros
     - 39
     - 21.76
     - 5.03
     - 26.78
   * - memory clock gates
     - 43
     - 0.16
     - 0.00
     - 0.16
   * - register clock gates
     - 360
     - 0.36
     - 0.01
     - 0.36
   * - clock buffers and inverters
     - 1283
     - 6.45
     - 0.01
     - 6.46
   * - registers
     - 23941
     - 15.48
     - 0.07
     - 15.55
   * - hold buffers
     - 14129
     - 0.65
     - 0.00
     - 0.66
   * - other data logic
     - 56944
     - 6.19
     - 0.06
     - 6.25
   * - memories' fixed figures
     - 
     - 
     - 
     - 71.00
   * - total
     - 96739
     - 
     - 
     - 127.23

.. list-table:: By unit (mW at TT, memories' fixed figures not included)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - u_lookup
     - 9881
     - 21.17
   * - u_intake
     - 3593
     - 9.23
   * - u_inflight
     - 48507
     - 9.13
   * - u_complete
     - 18883
     - 8.01
   * - u_inject
     - 950
     - 5.61
   * - u_itag
     - 11574
     - 1.84
   * - u_config
     - 3243
     - 1.19
   * - u_cfg_rst_sync
     - 29
     - 0.05
   * - u_core_rst_sync
     - 9
     - 0.02
   * - (top level)
     - 70
     - 0.00

.. list-table:: Leakage by threshold voltage (mW at TT)
   :header-rows: 1

   * - cells
     - count
     - leakage
   * - LVT
     - 30691
     - 0.08
   * - RVT
     - 61529
     - 0.01
   * - SLVT
     - 4480
     - 0.06
   * - memories
     - 39
     - 5.03

Clock trees (``make clock-report``, SS): ``clk`` registers from 293.5 to 363.3 ps, mean 324.7 ps, 7 to 8 levels
(the base: 269.5 to 332.8, mean 295.5, 7 to 10 levels); 1,283 clock buffers and inverters (the base 1,425), 360
register clock gates and 43 memory clock gates. Hold buffers 14,129 (1,094.6 um2). Vt: 30,691 LVT, 61,529 RVT
and 4,480 SLVT cells (4.6%; the base 4.7%).

The fill inputs' hold at FF, +0.5 ps, is the margin that the base's own hold repair had left at +5.7 ps by
padding ends that met its margin. The grade found the same and gives the fill and AXI4-Lite inputs a 12 ps
margin in its flow; the next run does too.

Run lp-3: 12 ps hold margin on the fill and AXI4-Lite inputs
-------------------------------------------------------------

Commit 366ac7d: the grade's port margins (``hold_port_margins``: 12 ps on ``fill_valid``, ``fill_data``
and the AXI4-Lite inputs) on top of lp-2. The flow's report: setup +36.4 ps at SS, hold +4.5 ps at FF (at a
hold register file's write data), no router violation, 100,508 instances; floorplan, SLVT (3.6%), flow and
hand-off pin checks pass.

Whole sign-off ``signoff/ats_lp.toml --record`` (run ``signoff-lp``, 59 min at 4 threads): **SIGNOFF PASS**,
28 checks passed, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record); 28 figures recorded in
``runs/signoff.csv``. Excerpts:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed      drop/VDD 1.175 % (at most 3), drop/VSS 1.044 %
   PASS  drc          3 of 3 items passed      the deck ran on 171 of the die's 851 windows
   PASS  mutants      2 of 2 items passed      29 of 30 overall, 18 of 20 in control
   PASS  goals        7 of 7 items passed      power_mw 127.18 (at most 225)
   SIGNOFF PASS ats-lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +37.6 ps at SS (``treq_valid`` to ``u_intake.slack_q[7]``), hold +2.9 ps at FF
(``u_complete.cpl8_q[101]`` to the write data of ``u_complete.u_hold_hi.u_ram``), port register skew 35.3 ps
(limit 42.55), IR drop 1.18% on VDD and 1.04% on VSS (the base 2.42% and 2.14%), 127.2 mW on the workload.

Run figures (mW): power 127.2, internal power 39.9, switching power 11.1, leakage power 5.2, clock power 7.0, sequential power 15.6, combinational power 6.9, macro power 97.8

.. list-table:: By kind (mW at TT on the workload)
   :header-rows: 1

   * - kind
     - cells
     - internal and switching
     - leakage
     - total
   * - memory macros
     - 39
     - 21.76
     - 5.03
     - 26.78
   * - memory clock gates
     - 43
     - 0.16
     - 0.00
     - 0.16
   * - register clock gates
     - 360
     - 0.35
     - 0.01
     - 0.36
   * - clock buffers and inverters
     - 1283
     - 6.45
     - 0.01
     - 6.46
   * - registers
     - 23941
     - 15.48
     - 0.07
     - 15.55
   * - hold buffers
     - 14227
     - 0.66
     - 0.00
     - 0.67
   * - other data logic
     - 56944
     - 6.15
     - 0.05
     - 6.20
   * - memories' fixed figures
     - 
     - 
     - 
     - 71.00
   * - total
     - 96837
     - 
     - 
     - 127.18

.. list-table:: By unit (mW at TT, memories' fixed figures not included)
   :header-rows: 1

   * - unit
     - cells
     - total
   * - u_lookup
     - 10000
     - 21.17
   * - u_intake
     - 3591
     - 9.23
   * - u_inflight
     - 48427
     - 9.13
   * - u_complete
     - 18862
     - 7.97
   * - u_inject
     - 945
     - 5.60
   * - u_itag
     - 11606
     - 1.84
   * - u_config
     - 3299
     - 1.19
   * - u_cfg_rst_sync
     - 27
     - 0.05
   * - u_core_rst_sync
     - 10
     - 0.02
   * - (top level)
     - 70
     - 0.00

.. list-table:: Leakage by threshold voltage (mW at TT)
   :header-rows: 1

   * - cells
     - count
     - leakage
   * - LVT
     - 30139
     - 0.08
   * - RVT
     - 63220
     - 0.01
   * - SLVT
     - 3439
     - 0.04
   * - memories
     - 39
     - 5.03

Clock trees (``make clock-report``, SS): ``clk`` registers from 293.4 to 364.5 ps, mean 324.2 ps, 7 to 8 levels;
1,283 clock buffers and inverters, 360 register clock gates and 43 memory clock gates. Hold buffers 14,227
(1,105.4 um2; 11,507 of them on scan connections). Vt: 30,139 LVT, 63,220 RVT and 3,439 SLVT cells (3.6%).

Own checks (``make lp-checks``): flow check, scan shift through the 32 chains (833 cycles), scan capture on
every chain in three settings of ``test_mode`` and reset, four-state reset, the three equivalence proofs (RTL
against synthesis, RTL against the layout, synthesis against the layout register by register; the memories
as boxes at their pins), floorplan and SLVT checks: all pass.

The released configurations and CI
-----------------------------------

``.ci/run`` on a clean checkout of commit 9302ae2 (the revision's RTL, flow and CI; later commits change
documents and records only), with an empty home folder: 24 checks passed, 0 failed, in 2,007 s (33 min). Its
clean builds of the base, the late ECO, the grade and the injection-count revision, made with this commit's
``flow/cts.tcl`` and RTL, equal the released layouts byte for byte (``1_synth.v`` of the base and the grade,
``6_final.def`` and ``6_final.v`` of all four, by SHA-256). Release 1.3 (commit 5d6c641), the release run of all
five configurations, gave SIGNOFF PASS with the release bars for the revision and rebuilt its layout byte for byte
(``runs/release.rst``).

Before and after
----------------

.. list-table:: Base (run ``signoff-base``) against the low-power revision (run ``signoff-lp``), mW at TT on the workload
   :header-rows: 1

   * - kind
     - base
     - low power
     - change
   * - memories (Liberty)
     - 141.59
     - 26.78
     - -114.81
   * - memories' fixed figures
     - 71.00
     - 71.00
     - 0
   * - memory clock gates
     - 0
     - 0.16
     - +0.16
   * - register clock gates
     - 0.36
     - 0.36
     - 0
   * - clock buffers and inverters
     - 7.36
     - 6.46
     - -0.90
   * - registers
     - 15.66
     - 15.55
     - -0.11
   * - hold buffers
     - 0.84
     - 0.67
     - -0.17
   * - other data logic
     - 6.18
     - 6.20
     - +0.02
   * - total
     - 243.0
     - 127.2
     - -115.8 (-47.7%)

The 47.7% rests on the memories' views, which charge the same 1.345 pJ to a clock edge whether ``ce_in`` is high
or not. A compiled SRAM that holds its internal clock while disabled would draw much less on idle edges, so the
saving is an estimate for these views, and would be smaller with such memories.

.. list-table:: Layout figures
   :header-rows: 1

   * - figure
     - base
     - low power
   * - hold buffers
     - 16,078
     - 14,227
   * - clock buffers and inverters, clock gates
     - 1,425 and 360
     - 1,283, 360 and 43
   * - ``clk`` arrival at SS, mean (range), levels
     - 295.5 ps (269.5 to 332.8), 7 to 10
     - 324.2 ps (293.4 to 364.5), 7 to 8
   * - SLVT cells
     - 4.7%
     - 3.6%
   * - setup at SS, hold at FF (sign-off)
     - +9.1 ps, +5.7 ps
     - +37.6 ps, +2.9 ps
   * - IR drop, VDD and VSS
     - 2.42%, 2.14%
     - 1.18%, 1.04%

What was not done, and what limits the figure: the rest of the power is 71.0 mW of fixed memory figures, 26.8 mW
of memory Liberty power (21.8 mW dynamic, nearly all of it clock pins on the edges where the memories are accessed, and 5.0 mW
of leakage), 15.6 mW of registers and 7.0 mW of clock network. The clock tree's insertion delay grew by 29 ps at
SS (mean arrival 324.2 against 295.5 ps) with fewer levels; it was not worked on, nor were sizing or threshold
voltage recovery, since the goal was met with a wide margin by the first change. Hold repair of missed ends alone
took the hold buffers down by 12% only: most scan connections truly miss the 10 ps margin at FF, and a scan order
that follows the clock leaves was not tried.

Weaknesses found:

- Mutant 11 of the default draw survives: ``wen_in`` stuck at 1 at ``u_intake.u_queue_lo.u_ram``. With the
  write clock gated by the same enable the memory sees an edge only when ``wen_in`` is high, so in the functional
  mode the mutant changes nothing; with ``test_mode`` high the gate is open and the mutant writes on every edge,
  which the bench, run with ``test_mode`` low, does not reach. The bar passes (29 of 30); the survivor is listed.
  A probe looked for a better test: the locked bench under a two-line wrapper that forces ``test_mode`` high (the
  simulator, RTL with both of the revision's defines, not committed). The revision without any mutant already
  fails it: the ``backpressure`` run with 2 model and 10 bench errors, the ``workload`` run with 50 and 6. The
  first errors are the reset checks, since ``test_mode`` takes the resets past their synchronizers, and later
  ones are lost and reordered completions, as expected with every clock gate held open. Test mode is no
  functional mode, so a functional bench there cannot be the better test, and the mutant stays a survivor.
- The wrappers' assertion checks only that the gate passes no edge without the enable; a dropped enabled edge is
  caught by the bench's checks of the data, not by an assertion of its own.
- The workload's memory activity decides the figure: a workload that kept every bank enabled would give back
  up to 114.7 mW.
