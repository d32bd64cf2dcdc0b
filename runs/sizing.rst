Sizing the in-flight table from the first synthesis
===================================================

The requirements put the block at about 85,000 instances and leave the number of in-flight entries E between 16 and
96, to be set once trial synthesis gives the area. We synthesized the whole RTL at the slow corner with registers kept
by name (the flow's synthesis script) at two values of E.

.. list-table::
   :header-rows: 1

   * - E
     - commit
     - instances
     - flops
     - standard-cell area (um2)
   * - 64
     - fb1decf
     - 54,214
     - 18,752
     - about 8,450
   * - 96
     - c5e56ec
     - 70,050
     - 23,940
     - 11,787

Each entry costs about 494 cells, almost all of them in the in-flight table and the ITag mark reduction. Reaching
85,000 synthesized instances would take E = 126, outside the accepted range, so we set E = 96, the top of the range.
After placement, with taps, scan flops and repair buffers, the block has 83,584 instances at E = 96 (run place-e96).

The E = 96 netlist came from a copy of the RTL with only the parameter's default changed, synthesized by
``make synth BUILD_DIR=build/trial96``. The standard-cell area at E = 64 is the synthesis report's total less the
memories' Liberty area (47,103 um2). These figures rest on the memories' typical-only views and are estimates.
