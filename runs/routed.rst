Routed block: clock tree, routing and finish
============================================

The flow took the placed block at E = 96 through the clock trees, repair at two corners in both modes, global and
detailed routing on M2 to M7, fill and the GDS merge. The final report times both modes at SS (setup and hold) and FF
(hold) on extracted wires, with propagated clocks, 5% derates (10% on the memories), and ``tcpl_*`` and ``icpl_*`` at
the flow's 425 ps.

Run route-e96-a (RTL of commit deff890, 8 threads) routed with four router violations, all on M4 where two macros
were stacked with no gap: the request queue's two register files, and the two schedule halves, where the router
reached a pin on the upper half's bottom edge across the lower half's supply bar.

.. code-block:: text

   violation type: Metal Spacing
           srcs: inst:u_intake.u_queue_hi.u_ram inst:u_intake.u_queue_lo.u_ram
   violation type: Short
           srcs: net:_024005_ inst:u_inject.u_sched_lo.u_ram
   violation type: Short
           srcs: net:_024005_ net:VSS

The sign-off command's deck DRC passed on that layout, and its routing and LVS checks failed on the same short. The
floorplan now stands stacked macros 0.54 um apart (commit 273e645). Run route-e96-b (commit 30d5012, 4 threads)
routed with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - setup func SS (ps)
     - hold func FF (ps)
     - setup shift SS (ps)
     - router violations
     - instances
     - cell area (um2)
   * - route-e96-a
     - +6.6
     - +4.7
     - +417.7
     - 4
     - 99,475
     - 15,882
   * - route-e96-b
     - +34.4
     - +2.3
     - +458.0
     - 0
     - 99,943
     - 15,867

Global routing left 120 tracks over the adjusted capacity on 118 gcell edges in route-e96-b, every one with free
tracks, and detailed routing closed them. The flow's runs at 4 and 8 threads differ in detail, so each figure names
its run. These timing figures come from the flow's own report. The sign-off command's figures are in the sign-off
record.
