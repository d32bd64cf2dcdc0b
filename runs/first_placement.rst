First placements of the full RTL
================================

The flow ran synthesis, floorplan, scan swap, global placement, scan stitch, repair and legalization on the whole
block at 8 threads, and timed the placed design at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% derates
(10% on the memories), 25 ps setup uncertainty and wires estimated from placement. The completion ports ``tcpl_*`` and
``icpl_*`` were timed at 425 ps, the flow's margin over the 340 ps signed off.

A first run on the RTL as it stood before commit fb1decf missed by 212.1 ps (TNS -6,818.9 ps, 133 endpoints). The worst
path ran about 40 gates from ``u_itag.state_q[14]`` to the read address of the hold-buffer register files, since the
ITag tracker's state fed the choice of the held completion to release in the same cycle. The completion builder was
still being written, and the RTL committed as fb1decf placed with no setup violation. Which of its changes closed the
path was not isolated.

.. list-table::
   :header-rows: 1

   * - run
     - E
     - instances
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - standard-cell area (um2)
   * - place-e64-early
     - 64
     -
     - -212.1
     - -6,818.9
     -
     -
   * - place-e64 (fb1decf)
     - 64
     - 66,326
     - 0
     - 0
     - +23.1
     - 11,282
   * - place-e96 (c5e56ec)
     - 96
     - 83,584
     - 0
     - 0
     - +15.9
     - 14,433

The placed design at E = 96 has 23,936 scan flops in 32 chains (chain 31 on ``cfg_clk``), 360 clock gates and 4.2%
SLVT cells. Hold is shown with ideal clocks only and was not repaired at this stage. The fast corner, the clock tree
and routing were not run.

.. code-block:: text

   instances       83584
   scan_flops      23936
   clock_gates       360
   SLVT             3514    4.2%
   setup violators 0
   wns max 0.0
   tns max 0.0
