The compact revision
====================

``ats-compact`` is the low-power revision's design (its RTL with both defines, the base's interface and
constraints) on an outline of its own, at most 78,000 um2 and 1.5 to 1.7 wide over high, with spare cells for
metal-only changes. Its limits are the base's, with power judged at TT in ``func`` against 130 mW. The outline's
derivation is in the plan (The compact revision); this record gives the data behind it and what each attempt
changed, gained and failed.

Area before
-----------

The low-power revision's routed layout (release 1.3; rebuilt for this record from the released flow, run
``area-lp``), by ``scripts/area_breakdown.py`` on its ``6_final.def``. Regions are drawn as the floorplan check
draws them: the band between the bank rows with the bay beside the table column, the west strip, and the channels
(the soft blockages of the channel mouths and the register file channels).

.. code-block:: text

   die 362.016 x 226.800 um = 82,105 um2; core 357.696 x 222.480 um = 79,580 um2
   die margin (2.16 um all round)                  2,525
   macros                                         48,080
   keep-outs without rows (channels and halos)     7,019
   rows under soft blockages (mouths)                510
   placeable rows                                 23,971

   cells by kind          count       um2     band  west strip  channels
   registers             23,941   8,736.7  5,844.0     2,890.8       1.9
   clock cells            1,686     351.3    236.9       112.8       1.7
   hold buffers          14,227   1,105.4    634.5       411.6      59.3
   data logic            56,944   5,603.4  4,061.8     1,501.8      39.7
   taps                   3,671     107.0     46.5        58.3       2.3
   cells without fill   100,469  15,903.9 10,823.7     4,975.3     105.0
   fill                 101,805   8,577.5  6,112.1     2,061.7     403.7
   rows by region                 24,481.4 16,932.2     7,039.0     510.2
   utilization                       66.3%    63.9%       70.7%     20.6%

Clock cells are the clock gates and the buffers and inverters that drive a clock net; hold buffers are the
cells that hold repair names ``hold*``; data logic is the rest, port buffers and repair buffers included.

Hold buffers on scan links, by the clock leaf (the net on the clock pin) of the two flops that a link joins,
in the same layout (a query of the routed DEF, not committed):

.. code-block:: text

   links between flops of different leaves   17,530   10,265 padded   11,616 hold buffers   mean 2.18 um apart
   links within one leaf                      6,375       17 padded       33 hold buffers   mean 1.42 um apart

A link within one leaf meets the 10 ps hold margin at FF almost always; a link between leaves meets it in
four cases of ten, whatever its length, since the two leaves' arrivals differ by more than the flop's
clock-to-output at FF. The chains are stitched by location before the tree exists, so nearly three links in
four cross leaves.

Plan of savings
---------------

Each lever with its estimated saving of die area and its cause, before the first change:

.. list-table::
   :header-rows: 1

   * - lever
     - estimate (um2 of die)
     - cause
   * - die margin 2.16 um to 0.864 um west and east and 1.08 um north and south
     - 1,330
     - the margin holds only the pins (0.24 um deep, no ring); 1.08 um is the least multiple of the 0.27 um
       rows that leaves two rows' room for the north pins' wires, and 0.864 um keeps the macros' x on the
       0.432 um grid
   * - bank channels 4.144 um to 2.848 um (channel_min 4.0 to 2.6)
     - 1,950
     - a channel holds no rows, only the M4 stubs and first vias of two facing banks' 269 pins each over
       84 um (one pin each 0.31 um of height): 59 M5 tracks for 538 vias; the register file channels share the
       width, and the mouths narrow with it
   * - utilization 0.66 to 0.70 of the placeable rows
     - 1,390
     - the low-power revision's first global route used 28.3% of the tracks (M4 47.6%, M2 34.7%) and its band
       held 63.9%; the placement density target keeps its four points over the utilization (0.74)
   * - scan order by clock leaf after the tree (flow/scan_leaf_order.tcl)
     - about 800 of cells, 1,100 of rows
     - the table above: links within one leaf need no padding; not counted in the outline, it is the routing
       margin of the higher utilization
   * - spare cells, about 1% of the cell area
     - -230
     - 146 groups of 1.108 um2, 162 um2 of cells at 70%
   * - clock tree with fewer levels
     - none estimated
     - rejected: the clock cells are 351 um2 (2.2% of the cells), and the low-power tree already has 7 to 8
       levels at 1,686 cells; fewer levels would save tens of um2 and cost skew on a die that is only 5%
       smaller
   * - another macro arrangement
     - none
     - rejected: the banks' pins are all on one edge, so facing pairs with one channel between them is the
       fewest channels that 32 banks can have; the arrangement by way keeps every way's 1,024 bits within one
       bank height of its compare logic, and the table column and west strip follow the data flow as in the
       base

Attempts
--------

Attempt 1 (run ``compact-a1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Changed: the outline of the plan (die 352.512 x 220.320 um = 77,665 um2, 1.60:1; core 350.784 x 218.160 um,
band 50.16 um, west strip 43.632 um, channel 2.848 um), 146 spare cell groups after the chains are stitched, the
scan order by clock leaf after the tree, placement density 0.74, and the low-power revision's clock and hold
settings.

Judged at placement and global route:

- Floorplan check on the placement: pass (64.2% placed over 70% planned; band 62.7%, west strip 66.3%).
- Scan order by leaf: 18,067 of 23,905 links within a leaf (6,253 before). The band's chains hold 200 to 300
  leaves each, since a leaf spans several of the chains' horizontal bands there.
- Hold repair after the tree: 5,658 hold buffers for 4,055 ends, against 12,765 for 10,626 ends in the
  low-power revision's same step. At global route: 6,621 hold buffers, 527.7 um2.
- Global route: the first route converged to 5 tracks of overflow (the low-power revision's: 288), with 31.1%
  of the tracks used (M4 55.6%, M2 43.7%); the tightest gcell 109% of what detailed routing can fill, 0.3% of
  the die above 100%. Cells without fill 15,573 um2, 68.1% of the placeable rows (band 66.3%, west strip
  70.2%).
- Timing at global route: setup -30.5 ps at SS (tns -57.9 ps), hold +9.5 ps; under the -17 ps gate for
  detailed routing, which was not started.

Cause of the setup miss: the two worst ends are the fill clock gates' enables of ways 2 and 3, from
``fill_valid``. That pin stands over the north bank row at x = 111 um, where the nearest rows are the band's top
(86 um down) and the west strip's top (81 um west); legalization put the port's buffer in the strip, and the
path ran west, down the strip and east along the band: 226 ps from the pin to the enable, against 197 ps that
the gate's early clock (215 ps at SS, the registers' mean 366 ps) leaves. In the low-power revision's layout
the same buffer sits in the band under its pin.

Attempt 2 (run ``compact-a2``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Changed: the buffers of the north ports that stand over the north bank row are set in the band's top row under
their pins after ``buffer_ports``, and legalized there (``flow/port_buffer_places.tcl``, 145 ports). Nothing else.

Judged at placement and global route:

- ``fill_valid``'s buffer now stands at (110.9, 134.2) um, under its pin.
- After the tree and its repair: setup +3.7 ps at SS, hold +9.0 ps (attempt 1: -46.5 ps). The scan order by leaf
  put 17,129 of 23,905 links within a leaf (5,905 before); hold repair padded 4,966 ends with 6,244 buffers.
- Global route: the first route ended with 675 tracks of overflow on 665 gcell edges (M2 297, M4 284, M6 72),
  against 5 in attempt 1 and 288 in the low-power revision's layout, which routed without violations. The
  tightest gcell, at (33.1, 69.5) um, is at the pins of the completion's hold buffer register files in the west
  strip (112%). Repair on the global routes and the incremental route that follows left setup at +5.4 ps, hold at
  +8.9 ps and no negative slack: over the detailed routing gate of -17 ps and -5 ps.
- Cells without fill 15,683 um2, 68.6% of the placeable rows (band 66.9%, west strip 70.6%); hold buffers 7,439
  (581.8 um2); clock cells 2,573 (447.7 um2), against 1,686 (351.3 um2) in the low-power revision: the tree
  came out with more and smaller leaf buffers (1,372 BUFx4f and BUFx6f leaves), and a clock latency of 351 to
  372 ps at SS after the tree step (attempt 1: 295 to 319 ps).

Detailed routing (4 threads): setup +27.8 ps, hold +4.0 ps on the extracted wires, with 2 end-of-line
violations on M5 at the pins ``rdata_out[10]`` and ``rdata_out[11]`` of ``u_complete.u_hold_lo.u_ram`` at
(33.26, 18.86) um, where both nets dropped a via from M5 onto neighbouring pins 0.144 um apart. The route fix
stage (``flow/route_fix.tcl``, stage 5_3) rerouted the two nets alone (2 left), then with the nets of every pin
within 1 um (14 nets, 2 left), then within 2 um (25 nets): no violation left, timing unchanged. The flow's final
report: setup +27.5 ps at SS, hold +4.0 ps at FF (both in ``shift`` and ``func``), no slew or capacitance
violation, no router violation. Detailed routing began at a global route with 675 tracks of overflow left by its
first pass; the router's own check decided the result.

The layout was built once more with the spare cells' tie nets renamed (attempt 2's flow, run ``compact-a2b``):
the first whole sign-off (run ``signoff-compact-1``) could not read the layout netlist, since each tie net had the
name of its tie cell, which one Verilog module cannot hold; rtl, structure, crossings, equiv, power, ir and gatesim
stopped on it, while slack (36 of 36), corners, lvs, routing and the rest passed. The rebuilt ``6_final.def``
equals attempt 2's but for the 146 net names. A third attempt was not needed.

After
-----

The routed layout (run ``compact-a2b``, commit 8b3a080, 4 threads), by ``scripts/area_breakdown.py``:

.. code-block:: text

   die 352.512 x 220.320 um = 77,665 um2 (base 82,105: -4,440, -5.4%); 1.60:1
   core 350.784 x 218.160 um = 76,527 um2
   die margin (0.864 um west and east, 1.08 um north and south)   1,138   (before 2,525)
   macros                                                         48,080
   keep-outs without rows (channels and halos)                     5,152   (before 7,019)
   rows under soft blockages (mouths)                                430   (before 510)
   placeable rows                                                 22,865   (before 23,971)

   cells by kind          count       um2     band  west strip  channels
   registers             23,941   8,751.3  5,604.1     3,144.4       2.7
   clock cells            2,573     447.7    299.9       146.5       1.3
   hold buffers           7,439     581.8    321.7       204.6      55.4
   spare cells            1,460     161.8    114.1        47.6       0.0
   data logic            57,042   5,637.7  3,740.4     1,861.6      35.7
   taps                   3,527     102.8     43.2        57.6       2.1
   cells without fill    95,982  15,683.1 10,123.5     5,462.3      97.2
   fill                  93,650   7,612.3  5,011.4     2,268.9     331.9
   rows by region                 23,295.4 15,127.3     7,738.2     429.9
   utilization                       68.6%    66.9%       70.6%     22.6%

Of the plan's estimates: the margin saved 1,387 um2 (1,330 planned), the channels 1,867 um2 of keep-outs and 80
of mouths (1,950), and the higher utilization the rest. The scan order by leaf cut the hold buffers from 14,227 to
7,439 (1,105.4 to 581.8 um2): ``make hold-report`` puts 4,551 of them on chains that end at a scan input (the
low-power revision: 11,507), 1,462 at register data, 789 at memories and 621 at logic. The clock cells grew by
96 um2.

.. figure:: ats_compact_layout.png

   The routed compact layout (``make DESIGN=ats_compact picture``).

- Clock trees (``make DESIGN=ats_compact clock-report``, SS): ``clk`` registers from 330.7 to 488.9 ps, mean
  353.6 ps, 8 to 17 levels (mean 8.71; the longest are registers that repair delayed on purpose); ``cfg_clk``
  352.4 to 353.4 ps. Against the low-power revision's 293.4 to 364.5 ps, mean 324.2 ps, 7 to 8 levels, the tree is
  29 ps later on the mean: more and smaller leaf buffers (1,372 BUFx4f and BUFx6f leaves). Not worked on.
- Vt (``make DESIGN=ats_compact vt-check``): 32,722 LVT, 55,092 RVT and 4,641 SLVT cells (5.0%, bound 25%).
- Spare cells: 146 groups, 1,460 cells, 161.8 um2 (1.0% of the cell area); 103 groups in the band and 43 in the
  west strip; every placeable site within 15.5 um of a group, on a grid of 12.1 um (floorplan check);
  ``doc/spare_cells.csv`` lists them.
- Worst paths (flow report on extracted wires): setup +27.5 ps at SS from ``u_itag.icpl_valid_q`` to
  ``u_itag.retired_inc_q[4]`` (the retired count's increment); hold +4.0 ps at FF on a scan input.

Sign-off
--------

Run ``signoff-compact`` (``signoff run signoff/ats_compact.toml -j 11 --record`` on the layout of commit 8b3a080,
1,609 s on 11 cores beside other jobs): SIGNOFF PASS, 28 checks; not applicable: frozen, antenna, rebuilt, levels,
faults, record (the first record). Figures, now in ``runs/signoff.csv``:

.. code-block:: text

   die_area_um2 77,665 (at most 78,000)     die_aspect 1.60 (1.5 to 1.7)
   power_mw 127.7 at TT on the workload (at most 130; low-power revision 127.2)
   setup +27.0 ps (func, SS)   hold +4.6 ps (FF, both modes), +15.6 ps at SS
   port_skew 20.8 ps (limit 42.55)   clock_latency 356.1 ps at SS   clock_slew 36.6 ps
   ir_drop 1.42% (9.9 mV; limit 3%)   drc 0 (166 of 828 windows sampled)   router 0
   lvs 7 of 7   equiv 6 of 6   rtl 7 of 7   gatesim 24 of 24   mutants 29 of 30, 18 of 20 in control
   bench: hit throughput 100%, hit latency 9 cycles

Own checks (``make compact-checks``, ``make compact-spare-fault``): flow check, scan shift through 32 chains
(833 cycles), scan capture in three settings, four-state reset on the RTL, synthesis and layout, the three
equivalence proofs (the layout's copies without the spare cells, which drive nothing), floorplan (with the spare
cells) and SLVT: all pass; the floorplan check fails, on the spare cells alone, on the placement with group 50
removed. Hand-off views (``make compact-handoff``): written, and the pin check passes.

What limits it, and what was not done: the outline was set once from the plan and met the area at the first
attempt, so no smaller outline was tried; 334 um2 under the bar is the margin. The scan chains keep their
membership by location, so the band's chains cross 200 to 300 leaves each; chains made of whole leaves would take
most of the remaining 4,551 scan hold buffers. The clock tree's insertion delay is 29 ps over the low-power
revision's. The bench is the low-power revision's (same RTL), so its mutant 11 survives here too.
