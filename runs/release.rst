Release 1.4
===========

Release 1.4 is commit ad720b9. It adds the compact revision ``ats-compact``. Six whole sign-off runs do not fit in
one working session (release 1.3's five took 5 h 33 min at ``-j 4``; the compact revision's whole run ``signoff-compact`` took
27 min on 11 cores beside other jobs), so its release run is ``make release-narrow``: the base, the late ECO and the
compact revision judged with the release bars, and the other configurations rebuilt byte for byte against release
1.3, whose verdicts then stand for them. Its steps were run one by one, from the make targets that
``make release-narrow`` chains, in a clean checkout of commit ad720b9 at ``/work/rel14``, beside the locked
copies, with an empty build folder (THREADS=4):

- ``make signoff-builds`` (08:29 to 08:56 UTC, 1,615 s, exit status 0) built all six configurations and their
  hand-off views; the hand-off pin checks of all six passed.
- ``make release-compare``: the 14 netlists and layouts listed in ``runs/release_1_3.sha256`` (``1_synth.v``,
  ``6_final.def`` and ``6_final.v`` of the base, the late ECO, the grade, the injection-count revision and the
  low-power revision, written by ``make release-sums`` in a clean build of release 1.3, commit 5d6c641) all equal.
  The compact revision's ``1_synth.v``, ``6_final.def`` and ``6_final.v`` equal those of run ``signoff-compact``.
- ``make own-checks`` (776 s, exit status 0), beside the sign-off runs to fit the session: scan shift and capture,
  four-state reset, equivalence, floorplan and SLVT on the base; the late ECO's equivalence, clock comparison and
  scan shift; the grade's checks; the injection-count revision's equivalence, clock comparison and scan shift; the
  low-power revision's checks; the compact revision's checks and the floorplan check's failure on its placement
  with one spare group removed. The two ``compare_clocks: FAIL (1 differences)`` lines are the clock comparisons'
  fault copies, which must fail.
- ``signoff run signoff/ats.toml -j 11 --release`` (1,496 s): SIGNOFF PASS ats: 29 passed (``lock`` and
  ``record`` among them, the record within 2%); not applicable: frozen, antenna, rebuilt, levels, faults.
- ``signoff run signoff/ats_eco.toml -j 11 --release``: the disk filled while it ran (the release's build folder,
  the CI rehearsal's and older release builds on one file system), and drc, gatesim, power and ir stopped with
  "No space left on device"; the compact revision's run, next in line, did not start. The older build folders
  were removed and the two runs started again at 11:00 UTC on 14 cores, compact first.
- ``signoff run signoff/ats_compact.toml -j 14 --release`` (1,409 s): SIGNOFF PASS ats-compact: 29 passed (``lock``
  and ``record`` among them); not applicable: frozen, antenna, rebuilt, levels, faults.
- ``signoff run signoff/ats_eco.toml -j 14 --release`` (1,404 s): SIGNOFF PASS ats-eco: 30 passed (``lock`` and
  ``record`` among them); not applicable: antenna, rebuilt, levels, faults.

So the base, the late ECO and the compact revision pass with the release bars from a clean checkout of ad720b9
beside the locked copies, the five released configurations rebuilt byte for byte as release 1.3, and the own checks
of all six passed. The grade, the injection-count revision and the low-power revision were not judged again in
this run: their layouts equal release 1.3's, whose run gave them SIGNOFF PASS with the release bars. What differs
from ``make release-narrow`` run as one target: its steps ran one by one, the own checks beside the sign-off runs,
and the late ECO's and the compact revision's runs twice, after the disk filled. CI (``.ci/run`` on a clean
checkout of ad720b9 with an empty home folder, beside the release builds): 28 checks passed, 0 failed, in 1,892 s.

Release 1.3
===========

Release 1.3 is commit 5d6c641. It adds the low-power revision ``ats-lp``. From a clean checkout of that commit,
with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` (THREADS=4) routed the base, then built the
late ECO with the injection-count revision on top of it beside the 1.25 GHz grade, the low-power revision and the
base's views, ran the sign-off command with the release bars on all five configurations one at a time, and then
the own checks. It ran from 23:34 to 05:07 the next morning (UTC) and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS ats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   sign-off exit status: base 0, ECO 0, 1.25 GHz grade 0, injection count 0, low power 0

The checkout stood in a folder with no locked copies beside it, so this run's ``lock`` check had nothing to
compare and was not applicable (in release 1.2 it passed, which is why each count is one lower). The command
refuses ``--only`` with the release bars; ``signoff run CONFIG --only lock`` without them, on a checkout of the
same commit beside the locked copies, passed for all five configurations (run ``lock13`` in ``runs/runs.csv``). The next release
run should start from a checkout beside the locked copies.

Every ``record`` check passed, so each configuration's figures lie within 2% of ``runs/signoff.csv``. Clean builds
made beside this run on the same machine, at 4 threads, give the comparison of layouts by SHA-256: the base, the
late ECO, the grade and the injection-count revision equal a clean build of commit d61cab8 (release 1.2) byte for
byte (``1_synth.v`` of the base, the grade and the revision, ``6_final.def`` and ``6_final.v`` of all four), and
the low-power revision's ``1_synth.v``, ``6_final.def`` and ``6_final.v`` equal a clean build of commit 366ac7d,
the layout of run ``signoff-lp`` (no flow input, RTL or constraint changed between the two commits).

The hand-off pin checks of all five passed ahead of the sign-off runs. The own checks that follow passed on every
configuration: scan shift and capture, four-state reset, equivalence of the synthesized and layout netlists (for the
injection-count revision, against the patched RTL), floorplan and SLVT on the base, the grade and the low-power
revision, the flow checks of the grade and the low-power revision, and both ECOs' equivalence, scan shift, instance
counts and clock comparisons, whose copies with one clock buffer moved each gave their one expected difference. The
low-power revision's figures at the release: 127.18 mW on the workload at TT, setup +37.6 ps at SS, hold +2.9 ps at
FF.

Release 1.2
===========

Release 1.2 is commit d61cab8. From a clean checkout of that commit, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` (THREADS=4) routed the base, then built the late ECO with the injection-count revision on
top of it beside the 1.25 GHz grade and the base's views, ran the sign-off command with the release bars on all four
configurations one at a time, and then the own checks. It ran from 08:26 to 12:03 and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   sign-off exit status: base 0, ECO 0, 1.25 GHz grade 0, injection count 0

Every ``record`` check passed, so each configuration's figures lie within 2% of ``runs/signoff.csv``. The base, the
late ECO and the grade rebuilt byte for byte as in release 1.1 (``1_synth.v``, ``6_final.def`` and ``6_final.v`` of
each, compared by SHA-256), and the injection-count revision's ``6_final.def`` and ``6_final.v`` equalled those of
run ``signoff-eco2``. The own checks that follow passed on every configuration: scan shift and capture, four-state
reset, equivalence of the synthesized and layout netlists (for the revision, against the patched RTL), floorplan and
SLVT on the base and the grade, the grade's flow check, the hand-off pin checks, both ECOs' scan shift, instance
counts and clock comparisons, whose copies with one clock buffer moved each gave their one expected difference.

Release 1.1
===========

Release 1.1 is commit 94f7646. From a clean checkout of that commit, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` (THREADS=4) rebuilt the base, the ECO and the 1.25 GHz grade, wrote their hand-off views in
both modes, ran the sign-off command with the release bars on all three configurations one at a time, and then the own
checks. It ran from 01:14 to 04:33 and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS ats-fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off exit status: base 0, ECO 0, 1.25 GHz grade 0

Every ``record`` check passed, so each configuration's figures lie within 2% of ``runs/signoff.csv``. The base and
ECO layouts were byte for byte those of release 1.0 (``6_final.def`` and ``6_final.v`` of both), and the grade's
``6_final.def`` equalled that of run route-fast-2. The own checks that follow passed on every configuration: scan
shift and capture, four-state reset, equivalence of the synthesized and layout netlists, floorplan and SLVT on the
base and the grade, the grade's flow check, the hand-off pin checks, and the ECO's equivalence, scan shift, instance
count and clock comparison, whose copy with one clock buffer moved gave its one expected difference.

Release 1.0
===========

Release 1.0 is commit 2d4a10d. From a clean checkout of that commit, ``make signoff SIGNOFF_ARGS=--release`` rebuilt
the base and the ECO (every stage identical to the signed-off layouts), wrote both revisions' hand-off views and ran
the sign-off command with the release bars on both configurations, then the own checks.

Base (``signoff/ats.toml``):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 94 (control): rtl/ats_inflight.sv:59: u_inflight.inv_load stuck at 1 ...
           note: survivor 96 (control): rtl/ats_inflight.sv:191: u_inflight.late_match_q stuck at 1 ...
   PASS  record       30 of 30 items passed
   SIGNOFF PASS ats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The recorded figures agreed with ``runs/signoff.csv`` within 2%: setup +9.1 ps at SS, hold +5.7 ps at FF, 70,795
synthesized cells, 242.98 mW. Mutant 106 is now caught by the race sweep of the inject run (commit a138d3e), so the
control survivors fell from three to two.

ECO (``signoff/ats_eco.toml``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       31 of 31 items passed
   SIGNOFF PASS ats-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +13.7 ps at SS, hold +5.7 ps at FF, 0.010% of instances added or moved. The own checks that follow in ``make signoff`` passed on both revisions: scan shift and capture, four-state reset,
equivalence, floorplan and SLVT on the base, and the ECO's equivalence, scan shift and clock comparison, whose copy
with one clock buffer moved gave its one expected difference. ``make signoff`` ended with exit status 0.
