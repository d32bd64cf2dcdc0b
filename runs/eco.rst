Late ECO: completion budgets and the south-edge icpl pins
=========================================================

The ECO raises the ``tcpl_*`` and ``icpl_*`` budgets from 340 ps to 425 ps in func mode and moves the 66 ``icpl_``
pins from the south end of the west edge to the west end of the south edge. It runs as ``make eco`` on the routed base
``build/ats/6_final.odb``, which it only reads, and writes its stages and the final files under ``build/ats_eco``
with the base's file names. The base here is the layout of commit de5a6e4 (the intake admission change) with the
10 ps hold margin of commit 826a723, 101,173 instances.

The stages are:

* ``eco_1_pins``: the ECO's constraints (``eco/constraints.patch`` applied to a copy), the ``icpl_`` pins found by
  name and placed on M5 at the south edge, ``icpl_data[63]`` first, 0.48 um apart from 2.412 um, exactly mirrored
  about the corner. The wires of the 37 loaded ``icpl_`` nets are removed and routed globally anew. The other 29 are
  reserved inputs with no load.
* ``eco_2_repair``: timing at global route in both modes at SS and FF, repair with the clock network, the registers
  and the macros held, legalization with every unchanged cell locked, and the base flow's gate before detailed routing.
* ``eco_3_route``: detailed routing, antenna check and the router's own check. The cells stay locked.
* ``6_final``: fill, the checks of the base's finish, release of the locked cells, the netlists and the SDC.

Results
-------

Only the changed nets were routed again. The router left every other wire of the base where it was.

.. code-block:: text

   eco: 66 icpl_ pins on the south edge, from 2.412 um
   eco: 37 icpl_ nets routed anew, 29 reserved inputs without loads
   eco: 13 cells added or resized, 97459 locked
   router violations: 0
   eco: 97459 cells released

The two global routes (37 nets, then 66 with the repaired ones) left no overflow. Detailed routing closed its four
first-pass violations in the second iteration.

At global route one endpoint of the base, ``u_intake.busy_q[7]``, read -0.4 ps, and seven ends read under the 10 ps
hold margin at FF. Repair sized 4 cells for setup and added 9 hold buffers. Timing in ps, each in its own session:
the base and the ECO on extracted wires with the ECO's constraints, the ECO at global route before and after repair.

.. list-table::
   :header-rows: 1

   * - scene
     - base, extracted
     - GR, before repair
     - GR, after repair
     - ECO, extracted
   * - func SS
     - +1.8 / +16.3
     - -0.4 / +17.1
     - +3.1 / +17.1
     - +6.1 / +16.3
   * - func FF
     - +211.3 / +8.9
     - +183.7 / +8.2
     - +183.7 / +10.0
     - +211.3 / +8.9
   * - shift SS
     - +423.4 / +16.3
     - +426.5 / +17.1
     - +426.5 / +17.1
     - +423.4 / +16.3
   * - shift FF
     - +657.9 / +8.9
     - +657.7 / +8.2
     - +657.7 / +10.0
     - +657.9 / +8.9

Each entry is worst setup / worst hold. TNS was 0 everywhere but func SS before repair (-0.4 ps). The ports of the
ECO on extracted wires (setup at SS, hold at FF):

================  ================  ================
port paths        base              ECO
================  ================  ================
``icpl_`` in      +129.8 / +18.9    +94.2 / +31.3
``icpl_ready``    +122.7 / +94.4    +110.7 / +101.0
``tcpl_ready``    +87.4 / +33.7     +87.4 / +33.7
``tcpl_`` out     +89.3 / +25.4     +89.3 / +25.5
================  ================  ================

The longer ``icpl_`` routes cost 35.6 ps of setup on the inputs and gave their hold 12.4 ps.

Checks
------

=====================================  =====================================================================
check                                  result
=====================================  =====================================================================
instances (``make eco-changes``)       9 added, 1 moved, 4 resized in place, 0 removed: 10 of 101,173, 0.01%
                                       (limit 4%); 35 fill cells differ and are not counted
clock network (``make eco-clocks``)    pass: 1,785 clock cells, 1,787 clock nets with 25,769 sinks and the
                                       leaves of 23,941 registers as in the base
the same, seen to fail                 ``make eco-clock-fault``: one clock buffer moved by one site in a
                                       scratch copy gives 1 difference and exit 1
pins (``make eco-pins``)               pass, the floorplan check in its ECO revision
equivalence (``make eco-equiv``)       equivalent to the RTL, and register by register to the synthesized
                                       netlist
hand-off (``make eco-handoff``)        SS, TT and FF views; pins agree, ``icpl_`` on M5 at the south edge
sign-off, slack, electrical, frozen    pass: setup +13.7 ps (func SS), hold +5.7 ps (func FF); cells_added 9,
                                       cells_moved 1, cells_resized 4, nets_rerouted 66
=====================================  =====================================================================

``eco_changes.py`` was seen to fail on the placed block against the clock tree stage (5.25% added and moved).
Frozen first failed on ``pin_order`` at ``tcpl_data[127]``, whose neighbour below was ``icpl_ready``. That pin has not
moved, and it is now listed with the ``icpl_`` pins under ``except``.

A whole ``make eco`` took 5 min 20 s at 4 threads, of which the stages took 100 s, the GDS merge 85 s and the two
timing reports 50 s each. The equivalence runs took 24 s and the hand-off views 59 s.

Open
----

* The sign-off checks sdc and goals were not run on the ECO. Whether the ECO's 425 ps entries bind ahead of the
  locked ones, and the 4% goal, which needs ``placed_cells`` from the placement check, are unchecked there.
* The incremental global routes count only their own nets, so their overflow of 0 says nothing of the wires around
  them.
* The ASAP7 LEF has no antenna rules: the antenna check and repair had nothing to judge.

Whole sign-off run
------------------

``signoff run signoff/ats_eco.toml -j 4 --record`` on the ECO of the base of route-e96-e (commit d706824) gave
SIGNOFF PASS with 29 checks passed, and wrote its figures to ``runs/signoff.csv`` under ``ats-eco``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: pins: frozen.except allows 66 changes
           note: pin_order: frozen.except allows 67 changes
   PASS  slack        36 of 36 items passed
   PASS  sdc          21 of 21 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS ats-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================  ==================  ==================
figure                                    base (340 ps)       ECO (425 ps)
========================================  ==================  ==================
setup, func SS                            +9.1 ps             +13.7 ps
hold, func FF                             +5.7 ps             +5.7 ps
port register skew                        37.4 ps             37.4 ps
IR drop VDD / VSS                         2.42% / 2.14%       2.42% / 2.14%
cells added, moved, resized, removed                          9, 1, 4, 0
instances added or moved                                      0.010% (limit 4%)
nets rerouted                                                 66
========================================  ==================  ==================
