The low-power revision
======================

The low-power revision (``ats-lp``, ``make lp``, ``build/ats_lp``) is the base at the base's constraints,
outline, pins and macro places, judged by ``signoff/ats_lp.toml``: the base's limits with power at TT in the
functional mode on the whole workload run of the bench, and the goal ``power_mw`` at most 225 (7.5% under the
base's 243.0 mW). Every run below is at 4 threads. The tables by kind and by unit are made by
``scripts/power_breakdown.py`` from a sign-off run's ``power/instances.tsv``, its ``report.json`` and the
routed netlist that it read.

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
