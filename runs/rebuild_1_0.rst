Release 1.0 rebuilt beside the grade
===================================

The grade changes shared files: the RTL of the intake, the synthesis script, the flow's setup, tree repair and global
route scripts, ``flow/config.tcl`` and the hand-off scripts. Each change keeps the 1.0 behaviour unless the grade's
define or settings are present:

* The log-depth entry search is selected by the define ``ATS_ALLOC_TREE``, which only ``design_fast.json`` and the
  grade's make give. Without it the priority encoder of 1.0 is the only search that drives a register.
* The grade's settings come from ``flow/fast.tcl`` through ``FLOW_SETTINGS``, which only the grade's make sets. The
  port hold margins and the hold repair of misses only (``tools/repair.tcl``) act only where those settings exist.
* The stage sums of the base and the ECO read the same settings and command lines as before, so the changed scripts
  only make their stages run again.

We rebuilt both 1.0 revisions with these changes, from synthesis for the base (commit c18bb4c, in a fresh folder,
then again in place after commit fd0a19d) and from the base's final database for the ECO (after commit 1e76385), at
4 threads, and compared the results with the layouts signed off in release 1.0.

.. list-table::
   :header-rows: 1

   * - file
     - sha256 in release 1.0
     - rebuilt
   * - ``build/ats/1_synth.v``
     - 836fb7a737c29225
     - same
   * - ``build/ats/3_place.def``
     - d42646b27795ecc0
     - same
   * - ``build/ats/4_cts.def``
     - 994c9f422fed33d7
     - same
   * - ``build/ats/5_route.def``
     - 6c617cf8fdbc1082
     - same
   * - ``build/ats/6_final.def``
     - d996d0a11644ced1
     - same (both rebuilds)
   * - ``build/ats/6_final.v``
     - 9f610e51677e288a
     - same
   * - ``build/ats/6_final.gds``
     - 28d71d975231f3d1
     - same but for the dates in its library and structure records
   * - ``build/ats_eco/6_final.def``
     - 32d3fa5b101da9fd
     - same
   * - ``build/ats_eco/6_final.v``
     - 9340a562320897fe
     - same

The GDS was compared with the dates of its BGNLIB and BGNSTR records blanked. That comparison was seen to fail on a
copy with one byte changed. The final timing report of the rebuilt base equals the signed-off one line for line, and
the ECO's own checks passed again (clock comparison, 10 instances added or moved, pins). The whole sign-off runs of
the release run, which compare every main figure with ``runs/signoff.csv``, are in the release record.
