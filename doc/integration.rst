Integration notes for the ATS translation agent
===============================================

The block ``ats`` (top module ``ats_agent``) is one flat ASAP7 level of about 101,000 instances with 39 SRAM macros.
Its die is 362.016 x 226.800 um, with the origin at the south-west corner. It runs ``clk`` at 851 ps and
``cfg_clk`` at 1,702 ps in the ``func`` mode (800 ps and 1,600 ps in the 1.25 GHz grade), and both clocks at 5.0 ns
in the ``shift`` mode. Coordinates below are
the centres of the pin shapes, in um from the die's origin.

Revisions
---------

We deliver five revisions at 1.175 GHz and a faster speed grade of the base. The base and the ECO differ only in the
budgets of the completion ports and in the place of the ``icpl_`` pins. The injection-count revision is the ECO with
one more read-only register, INJECT_COUNT at 0x034, and is the only one that carries it. The grade has the base's pins, outline, macros and
function at an 800 ps ``clk``. The late ECO is not applied to the grade, so its ``icpl_`` pins stay on the west edge
and its completion budgets are 320 ps. The low-power revision has the base's pins, budgets and function and
spends less power in its memories.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - revision
     - layout folder
     - build
     - difference
   * - base
     - ``build/ats``
     - ``make finish``, then ``make handoff``
     - ``tcpl_`` and ``icpl_`` budgets 340 ps, ``icpl_`` on the west edge
   * - ECO
     - ``build/ats_eco``
     - ``make eco``, then ``make eco-handoff``
     - ``tcpl_`` and ``icpl_`` budgets 425 ps, ``icpl_`` on the south edge
   * - 1.25 GHz grade
     - ``build/ats_fast``
     - ``make fast``, then ``make fast-handoff``
     - ``clk`` 800 ps and ``cfg_clk`` 1,600 ps; every budget scaled to the period (320 ps on ``treq_``, ``tcpl_``,
       ``ireq_`` and ``icpl_``, 400 ps on ``fill_``, 800 ps on ``axi_``); ``icpl_`` on the west edge
   * - injection count
     - ``build/ats_eco2``
     - ``make eco2``, then ``make eco2-handoff``
     - the ECO with INJECT_COUNT; an access to 0x034 is answered OKAY, where the others answer SLVERR
   * - low power
     - ``build/ats_lp``
     - ``make lp``, then ``make lp-handoff``
     - the base's pins, budgets, constraints and function; each memory clock pin behind a clock gate opened by the
       memory's enable or ``test_mode``
   * - compact
     - ``build/ats_compact``
     - ``make compact``, then ``make compact-handoff``
     - the low-power revision's function, budgets and constraints on a smaller outline (352.512 x 220.320 um), with
       the base's pins in the base's order on the same edges at their own places, and 146 groups of spare cells

``make finish`` runs synthesis, placement, the clock trees, routing and the final checks, and writes ``6_final.odb``,
``.def``, ``.v`` and ``.gds``. ``make eco`` runs the scripted ECO on the routed base database and writes the same
files under the ECO's folder, with a copy of the base constraints patched to the new budgets. The ECO freezes the
clock tree, the macros and every other pin, as *Plan of the ATS translation agent*, section ECO readiness, lays down.
``make eco2`` runs the functional ECO on the ECO's routed database (same plan, section The functional ECO). For the
top, nothing changes at the pins between the ECO and the injection-count revision: the same ports, pin places,
budgets, constraints and clock tree, with 21 more registers on existing leaves.

The low-power revision is the base for the top: the same ports, pin places, budgets and constraints, and the
same cycles at the ports. Inside, the memories are clocked only on edges where they are accessed, so its power
on the workload is about half the base's (see Power), and its clock tree, hold buffers and scan chain contents
are its own. In ``shift`` and in scan capture (``test_mode`` high) every memory clock gate is open, as in the
base.

The new registers lengthen three scan chains. A tester program for the ECO must take the new lengths, and the scan
ports, their order and the other 29 chains stay as they are.

=====  =====================  ===============================
chain  flops in the ECO       flops in the injection count
=====  =====================  ===============================
27     804                    808
28     803                    818
29     803                    805
=====  =====================  ===============================

``make handoff`` reads the final files of the folder that ``BUILD_DIR`` names and never rebuilds them. It writes the
views into that folder's ``handoff/`` and then checks that the Liberty views, the LEF and the written netlist have
exactly the ports of ``6_final.v``, with the same directions, and that VDD and VSS are the only supply pins.

Views
-----

Each configuration hands over the same set of files under its own folder: ``build/ats/handoff``,
``build/ats_eco/handoff``, ``build/ats_fast/handoff`` and ``build/ats_eco2/handoff``. The grade's timing views are at its 800 ps ``clk`` and its
own budgets, and its SDC files are those of the grade.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - contents
   * - ``ats_agent.odb``, ``ats_agent.def``
     - the routed, filled layout. The database is in the router's own format, and other tools read the DEF.
   * - ``ats_agent.gds``
     - the merged layout, top cell ``ats_agent``. The SRAM macros have no layout in the kit and stay empty cells.
   * - ``ats_agent.lef``
     - the abstract: pins, the M9 supply straps, and obstructions over the whole outline on M1 to M9
   * - ``ats_agent_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), each
       written in a session that loads its corner alone, from extracted wires and the ports without driving cells
   * - ``ats_agent_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the ``shift`` mode at the same corners, written in the same way from the same wires
   * - ``ats_agent_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the extracted wires, which both modes' models of a corner read. The kit has one set of extraction rules, so
       the three hold the same parasitics.
   * - ``ats_agent.v``
     - the netlist without supply connections
   * - ``ats_agent.sdc``
     - the ``func`` constraints as signed off, with the budgets of the revision, the drivers and loads of the ports,
       and each budget's reference register written out, so the file stands alone
   * - ``ats_agent_shift.sdc``
     - the ``shift`` constraints as signed off, written out in the same way
   * - ``ats_agent.pins.tsv``
     - every pin shape with its direction, layer, edge and centre
   * - ``logs/``
     - the log of each session

Each session takes under 20 s on 4 threads. A Liberty view written with a driver on the clock port would count the
driver's delay into every arc, so the views leave the drivers out and the SDC keeps them.

Pins of the base
----------------

Signal pins are on M4 on the west and east edges (centre 0.120 um and 361.896 um from the west side) and on M5 on
the north and south edges (centre 226.680 um and 0.120 um from the south side). A bus runs in the order given, and
its pitch is 0.48 um unless the table says otherwise.

West edge, going north from the south-west corner:

=================================================  =========  ====================  ============================
pins                                               direction  position (y, um)      pitch
=================================================  =========  ====================  ============================
``icpl_data[63]`` down to ``icpl_data[0]``         in         2.412 to 32.652
``icpl_valid``                                     in         33.132
``icpl_ready``                                     out        33.612
``tcpl_data[127]`` down to ``tcpl_data[0]``        out        34.092 to 96.204      0.48, 0.528 at 24 steps
``tcpl_valid``                                     out        96.684
``tcpl_ready``                                     in         97.212
``ireq_data[127]`` down to ``ireq_data[0]``        out        97.692 to 159.804     0.48, 0.528 at 24 steps
``ireq_valid``                                     out        160.284
``ireq_ready``                                     in         160.812
``treq_data[127]`` down to ``treq_data[0]``        in         161.292 to 223.404    0.48, 0.528 at 24 steps
``treq_valid``                                     in         223.884
``treq_ready``                                     out        224.412
=================================================  =========  ====================  ============================

North edge, going east from the north-west corner:

============================================================  =========  ====================  ==================
pins                                                          direction  position (x, um)      pitch
============================================================  =========  ====================  ==================
``axi_arready``                                               out        2.316
``axi_arvalid``                                               in         2.700
``axi_awready``                                               out        3.036
``axi_awvalid``                                               in         3.372
``axi_bready``                                                in         3.756
``axi_bvalid``                                                out        4.092
``axi_rready``                                                in         4.428
``axi_rvalid``                                                out        4.812
``axi_wready``                                                out        5.148
``axi_wvalid``                                                in         5.532
``axi_araddr[0]`` to ``axi_araddr[15]``                       in         5.868 to 11.148       0.336 and 0.384
``axi_awaddr[0]`` to ``axi_awaddr[15]``                       in         11.484 to 16.764      0.336 and 0.384
``axi_bresp[0]``, ``axi_bresp[1]``                            out        17.148, 17.484
``axi_rdata[0]`` to ``axi_rdata[31]``                         out        17.820 to 28.764      0.336 and 0.384
``axi_rresp[0]``, ``axi_rresp[1]``                            out        29.100, 29.484
``axi_wdata[0]`` to ``axi_wdata[31]``                         in         29.820 to 40.764      0.336 and 0.384
``axi_wstrb[0]`` to ``axi_wstrb[3]``                          in         41.100 to 42.156      0.336 and 0.384
``fill_ready``                                                out        115.308
``fill_valid``                                                in         115.788
``fill_data[0]`` to ``fill_data[126]``                        in         116.268 to 176.748
``cfg_clk``                                                   in         177.996
``clk``                                                       in         180.012
``cfg_rst_n``                                                 in         182.028
``rst_n``                                                     in         183.996
``fill_data[127]`` to ``fill_data[255]``                      in         185.244 to 246.684
============================================================  =========  ====================  ==================

East edge, going north: ``scan_in[k]`` and ``scan_out[k]`` alternate for k = 0 to 15 from 86.556 to 112.140 um, then
``scan_en`` at 113.004 and ``test_mode`` at 113.820, then k = 16 to 31 from 114.636 to 140.220 um, at a mean pitch
of 0.82 um.

South edge: no pin.

The supply pins are the M9 straps, 1.6 um wide, running north from y = 2.151 to 224.649 um. VSS has 33 straps centred
at x = 4.860 + 10.8 k um and VDD 33 straps at x = 10.260 + 10.8 k um, for k = 0 to 32.

Pins of the compact revision
----------------------------

The compact revision's die is 352.512 x 220.320 um, origin at the south-west corner. Its ports, their edges and
their order are the base's; only the places change with the outline. Signal pins are on M4 on the west and east
edges (centre 0.120 um and 352.392 um from the west side) and on M5 on the north edge (centre 220.200 um from the
south side). Positions are taken from its routed DEF (``build/ats_compact/6_final.def``); ``ats_agent.pins.tsv``
of its views gives every pin.

=================================================  =========  ====================  ============================
pins                                               direction  position (um)         pitch
=================================================  =========  ====================  ============================
west, going north from the south-west corner
``icpl_data[63]`` down to ``icpl_data[0]``         in         y 1.308 to 31.548     0.48
``icpl_valid``, ``icpl_ready``                     in, out    y 32.028, 32.508
``tcpl_data[127]`` down to ``tcpl_data[0]``        out        y 32.988 to 93.708    0.48, 0.432 at 5 steps
``tcpl_valid``, ``tcpl_ready``                     out, in    y 94.188, 94.668
``ireq_data[127]`` down to ``ireq_data[0]``        out        y 95.148 to 155.868   0.48, 0.432 at 5 steps
``ireq_valid``, ``ireq_ready``                     out, in    y 156.348, 156.828
``treq_data[127]`` down to ``treq_data[0]``        in         y 157.308 to 218.028  0.48, 0.432 at 5 steps
``treq_valid``, ``treq_ready``                     in, out    y 218.508, 218.988
north, going east from the north-west corner
``axi_arready`` to ``axi_wvalid`` (as the base)    in, out    x 1.068 to 4.524      0.384
``axi_araddr[0]`` .. ``axi_wstrb[3]`` (as base)    in, out    x 4.860 to 44.316     0.336 and 0.384
``fill_ready``, ``fill_valid``                     out, in    x 110.556, 111.036
``fill_data[0]`` to ``fill_data[126]``             in         x 111.516 to 171.996  0.48
``cfg_clk``, ``clk``, ``cfg_rst_n``, ``rst_n``     in         x 173.244, 175.260,
                                                              177.276, 179.244
``fill_data[127]`` to ``fill_data[255]``           in         x 180.492 to 241.932  0.48
east, going north
``scan_in[0]``, ``scan_out[0]`` .. ``[15]``        in, out    y 85.452 to 109.020   0.768
``scan_en``, ``test_mode``                         in         y 109.788, 110.556
``scan_in[16]`` .. ``scan_out[31]``                in, out    y 111.324 to 134.844  0.768
=================================================  =========  ====================  ============================

South edge: no pin. The supply pins are the M9 straps, 1.6 um wide, running north from y = 1.071 to 219.249 um: VSS
33 straps centred at x = 3.564 + 10.8 k um (k = 0 to 32), VDD 32 straps at x = 8.964 + 10.8 k um (k = 0 to 31).

Pins of the ECO
---------------

Every pin stays where the base has it, except the 66 ``icpl_`` pins. They leave the west edge and stand on M5 on the
south edge, going east from the south-west corner in the same order as on the west edge. The ECO places one pin every
0.48 um from the core's west end, on the nearest M5 track, so each bit stands as far from the corner as before.

=================================================  =========  ============================
pins                                               direction  position (x, um), y 0.120
=================================================  =========  ============================
``icpl_data[63]`` down to ``icpl_data[0]``         in         2.412 to 32.652, pitch 0.48
``icpl_valid``                                     in         33.132
``icpl_ready``                                     out        33.612
=================================================  =========  ============================

The west edge then holds 390 pins, from ``tcpl_data[127]`` at 34.092 um up. ``ats_agent.pins.tsv`` of the ECO's views
gives each position as built.

Clocks
------

=============  ========  =========  ==========================================================================
clock          period    grade      source
=============  ========  =========  ==========================================================================
``clk``        851 ps    800 ps     core clock
``cfg_clk``    1,702 ps  1,600 ps   ``clk``'s root divided by two outside the block, rising with every other
                                    rising edge of ``clk``
=============  ========  =========  ==========================================================================

The two clocks are related. The constraints time them together with no source latency, so the rising edge of
``cfg_clk`` is taken to reach its pin together with the ``clk`` edge that it coincides with. Every crossing is timed
in one ``clk`` period, and no multicycle path is declared. On the base layout the smallest crossing slacks are hold
at FF, 26.1 ps from ``cfg_clk`` to ``clk`` and 35.2 ps from ``clk`` to ``cfg_clk``. The top must therefore deliver
the ``cfg_clk`` edge within 25 ps of its ``clk`` edge at the pins, either way, with the divider's delay balanced.

The trees inside the block add the latency below, the mean late arrival at the registers without the port driver and
with the 5% derate. The Liberty views carry it in their arcs, and the top's tree allows for it.

=============  ========  ========  ========  ============================
clock          SS (ps)   TT (ps)   FF (ps)   spread at SS (ps)
=============  ========  ========  ========  ============================
``clk``        313.6     235.9     192.6     299.0 to 333.4
``cfg_clk``    302.4     229.4     186.0     301.9 to 303.1
=============  ========  ========  ========  ============================

In ``shift``, ``test_mode`` and ``scan_en`` are high, and both clock pins run at 5.0 ns from the tester.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a two-flop synchronizer in its own domain, on
assertion and on release, and the path from the pin to the first flop is bounded to one period of that clock (851 ps
for ``rst_n``, 1,702 ps for ``cfg_rst_n``, 800 ps and 1,600 ps in the grade), with no hold check. Every ready and valid output is gated by the
synchronized reset of its domain, and no port accepts a transfer while the logic behind it is in reset.

=============  ===========  ====================================================================================
reset          domain       at the ports, while one reset alone is asserted
=============  ===========  ====================================================================================
``rst_n``      ``clk``      from the second ``clk`` edge after the fall to the second after the rise:
                            ``treq_ready``, ``icpl_ready``, ``fill_ready``, ``tcpl_valid`` and ``ireq_valid``
                            are low. The AXI4-Lite slave answers every access with SLVERR, and reads return zero.
``cfg_rst_n``  ``cfg_clk``  from the second ``cfg_clk`` edge after the fall to the second after the rise: every
                            AXI4-Lite ready and valid output is low, BVALID and RVALID included. The core keeps
                            running, and the reply of a command that it has already taken is lost.
=============  ===========  ====================================================================================

The state that each reset clears is given in *Interface of the ATS translation agent*, section Resets. In ``shift``
the reset pins bypass the synchronizers and the tester drives them like the other inputs.

Port budgets
------------

A budget is the external share of the period at the block's pin, counted from the mean clock arrival at the block's
registers. The SDC names the register that stands for that mean. The minimum delay is 0 ps on every port.

======================================================  ===========  =========  =========  =========
ports                                                   clock        base       ECO        grade
======================================================  ===========  =========  =========  =========
``treq_valid``, ``treq_data`` in, ``treq_ready`` out    ``clk``      340 ps     340 ps     320 ps
``tcpl_ready`` in, ``tcpl_valid``, ``tcpl_data`` out    ``clk``      340 ps     425 ps     320 ps
``ireq_ready`` in, ``ireq_valid``, ``ireq_data`` out    ``clk``      340 ps     340 ps     320 ps
``icpl_valid``, ``icpl_data`` in, ``icpl_ready`` out    ``clk``      340 ps     425 ps     320 ps
``fill_valid``, ``fill_data`` in, ``fill_ready`` out    ``clk``      425 ps     425 ps     400 ps
``axi_*``                                               ``cfg_clk``  850 ps     850 ps     800 ps
``scan_in[0..30]``, ``scan_out[0..30]``                 ``clk``      340 ps     340 ps     320 ps
``scan_in[31]``, ``scan_out[31]``                       ``cfg_clk``  340 ps     340 ps     320 ps
every port in ``shift``                                 both         2.0 ns     2.0 ns     2.0 ns
======================================================  ===========  =========  =========  =========

The budgets assume ``BUFx4_ASAP7_75t_L`` driving ``clk`` and ``cfg_clk``, ``BUFx2_ASAP7_75t_L`` driving every other
input and 10 fF on every output. ``test_mode`` and ``scan_en`` are held low in ``func``.

Note that hold at ``fill_data`` rests on that driver. The fill capture registers are clocked after the mean, and with
an ideal driver they miss hold at FF by up to 2.9 ps in the base (way 0) and 7.3 ps in the grade (ways 2 and 3),
which is what the Liberty views show. The views' worst hold is 5.6 ps short at SS and 1.6 ps at TT in the base, and
5.1 ps and 4.4 ps in the grade. The top must hold ``fill_data`` at least 10 ps past the mean arrival (a minimum delay
of 10 ps in the terms of the budgets), or time the block with its real drivers.

Power
-----

The grid follows *Plan of the ATS translation agent*, section Power grid. Its top layers are the block's supply pins.

=====  ========  =================  ===================================================
layer  width     pitch per net      use
=====  ========  =================  ===================================================
M1/M2  0.018 um  every row          rails along the standard-cell rows
M5     0.12 um   5.376 um           straps over rows and macros (4.32 um over the SRAMs,
                                    2.16 um over the register files)
M6     0.288 um  5.376 um           straps
M7     0.544 um  21.504 um          straps
M8     1.6 um    10.8 um            straps
M9     1.6 um    10.8 um            straps, the VDD and VSS pins
=====  ========  =================  ===================================================

VDD and VSS straps alternate 5.4 um apart. Signals use M1 to M7 only, but the abstract blocks every metal over the
outline, so the top routes no signal across the block. The top joins the M9 straps from its own grid and must feed
every strap, because the drop below was analysed with each net fed over all its M9 pins.

The limit is a static drop of 3% per rail, 21 mV of the 0.7 V typical supply, and the drops of the block and of the
top add. The base's figures, from its whole sign-off run on the layout of run route-e96-e, are:

=====  =========  ========  ===================  ====================
rail   drop       mV        share of the limit   left for the top
=====  =========  ========  ===================  ====================
VDD    2.42%      16.9      81%                  0.58% (4.1 mV)
VSS    2.14%      15.0      71%                  0.86% (6.0 mV)
=====  =========  ========  ===================  ====================

The memories' power is the 2.0 mW per 256x128 macro and 1.0 mW per other macro of the specification, so these
figures are estimates. The low-power revision draws about half the base's power on the workload (127 mW against
243.0 mW at TT); its own sign-off run gives its drop. The ECO adds 9 buffers and moves no strap, so its drop is that of the base within the
analysis' resolution; its own sign-off run gives its figures.

Estimates and open items
------------------------

* The SRAM macros have a typical view only. Every corner reads it with a 10% derate, so every figure that passes
  through a macro is an estimate, and each Liberty view says so in its header. Their area, read timing, power and the
  IR drop rest on the same views.
* The macros have no layout, so the GDS and the block's own layout checks see them as their LEF pins.
* Sign-off of each revision is still open. The current status of every check is kept in the table of targets and
  results of the project overview (*sopris-ta: ATS translation agent*, section Targets and results), and the
  views are to be taken again from the revision that signs off.
