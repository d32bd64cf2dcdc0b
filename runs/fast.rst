The 1.25 GHz grade: first placement, routing and hold repair
==========================================================

The grade is the base revision at an 800 ps ``clk`` (``make fast``, ``build/ats_fast``), with the constraints of
``constraints/ats_fast_func.sdc``, the settings of ``flow/fast.tcl`` and the log-depth entry search
(``ATS_ALLOC_TREE``). Every run below is at 4 threads on the same outline, pins and macros as the base.

First placement
---------------

With the log-depth search, synthesis gave 71,835 cells (3.0% SLVT) and the placed design met 800 ps with ideal clocks
at SS, with no setup violator and a worst hold of +14.1 ps. The base's worst path, the ripple search from
``u_intake.busy_q[92]`` to ``u_intake.busy_q[7]``, no longer shows among the 237 endpoints within 100 ps. Worst setup
slack by register group (placed, ideal clocks, SS, wires estimated from placement):

.. list-table::
   :header-rows: 1

   * - register group
     - slack (ps)
   * - ``u_itag.retired_inc_q``
     - +49.6
   * - ``u_intake.slack_q``
     - +54.2
   * - ``u_intake.stage2_ctx_valid_q``
     - +54.6
   * - ``u_inflight.clear_q``
     - +55.1
   * - ``u_complete.release8_q``
     - +56.5
   * - ``u_itag.unexpected_inc_q``
     - +60.8
   * - ``u_complete.u_hold_lo`` read address
     - +63.2
   * - ``u_complete.cand_onehot_q``
     - +64.2
   * - ``u_itag.state_q``
     - +74.2
   * - ``u_itag.count_q``
     - +84.2

Ten endpoints are within 60 ps and 237 within 100 ps. The worst path is the ITag tracker's retired count, which adds
the completions of one ``icpl`` transfer through two full-adder stages in SLVT:

.. code-block:: text

   u_itag.icpl_valid_q/QN (SDFHx4)       75.5   75.5
   ... 8 gates of the completion decode  292.7  368.3
   ... 13 gates of the adder             321.7  690.0
   u_itag.retired_inc_q[4]/D                    690.0
   required (775.0 less 35.4 setup)             739.6
   slack                                        +49.6

The logic depth here is not the cause of a miss, so the RTL stays as in 1.0 apart from the entry search, and the
closure was left to the tree and repair.

Routing
-------

Two layouts were routed. The first kept the base's hold repair with a smaller margin (3 ps, 12 ps on the fill and
AXI4-Lite inputs). The second pads only the ends under the margin, which is 6 ps, and 12 ps on those inputs
(commit 9ea3c5f). Both met timing in the flow's final report with no router violation.

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - router violations
     - hold buffers
     - instances
   * - route-fast-1 (margin 3 ps, padding kept)
     - +34.2
     - +6.0
     - 0
     - 14,969 at global route
     -
   * - route-fast-2 (margin 6 ps, misses only)
     - +37.3
     - +2.4
     - 0
     - 10,112
     - 97,160

On route-fast-2, ``signoff run --only slack,electrical,clocks`` (run ``signoff-fast-slack``) passed ``slack`` (36 of
36) and ``electrical`` (13 of 13): setup +40.4 ps at SS and hold +3.2 ps at FF, in both modes.

Hold buffers
------------

In 1.0 the hold repair put 16,078 buffers into the layout. ``make hold-report`` classes their chains by the pins
that they end on: 10,926 chains of 12,721 buffers end only at scan inputs. The repair had padded every end that met
hold narrowly as well as those under the 10 ps margin, which had been set for the fill and AXI4-Lite input holds.
Lowering the margin alone (route-fast-1) still left 11,930 buffers on scan inputs at global route, since the padding
went on. With only the misses repaired:

.. list-table::
   :header-rows: 1

   * - layout
     - hold buffers
     - on scan inputs
     - cell area (um2)
     - power at TT (mW)
   * - 1.0 base (route-e96-e)
     - 16,078
     - 12,721 in 10,926 chains
     - 1,272.9
     - 2.005 of 205.9
   * - grade (route-fast-2)
     - 10,112
     - 7,651 in 7,380 chains
     - 780.5
     - 1.216 of 221.4

Power is from the timer's default activity at TT, since the report reads no bench activity. The rest of the hold
buffers sit where hold misses the margin. Between neighbours of a chain at FF, the 8 ps hold uncertainty, the 6 ps
margin and the scan input's hold time come close to the clock-to-output delay, so a link needs a buffer once its
capturing flop is clocked a few picoseconds after the launching one. Of the 23,790 flop-to-flop chain links of
route-fast-2, 90% of those whose capturing clock is 5 to 10 ps later carry a buffer, 38% of those 0 to 5 ps later,
20% of those 0 to 5 ps earlier and 11% of those 5 to 10 ps earlier. All but 155 links lie within 10 ps. A chain order
that follows the clock arrival would remove more of them. It was not tried.

Clock tree
----------

``make clock-report`` on route-fast-2 (rising-edge arrival at the registers' clock pins, mid-point of early and late):

.. code-block:: text

   clock    scene  registers       min      mean       max  levels
                                                            min    mean     max
   cfg_clk  SS           116     329.5     329.9     330.5      13   13.00      13
   clk      SS         23825     325.5     336.4     358.3       8    9.61      11
   cfg_clk  FF           116     196.4     196.8     197.3      13   13.00      13
   clk      FF         23825     191.4     200.0     217.7       8    9.61      11

The ``clk`` tree reaches the registers at 336 ps on average at SS, 42% of the period, through 8 to 11 cells, and its
registers spread over 33 ps. ``cfg_clk`` is delayed onto the ``clk`` tree's mean by design.

The worst setup path of route-fast-2 is a port path, from ``treq_valid`` into ``u_intake.slack_q[8]`` (+37.3 ps in
the flow). Its input budget counts from the clock arrival at a reference register, which the late derate takes to
361.6 ps, while the capturing register's clock takes the early derate, 315.7 ps. The two clock paths share their
first five buffers, but an input delay gets no reconvergence credit, so the 5% OCV acts on the whole insertion delay
on both sides, about 34 ps or 4% of the period. Between two registers only the part below the common buffer takes
it. A tree shorter by 80 ps would give such port paths about 8 ps back. With +37.3 ps in the flow and +40.4 ps at
sign-off the tree's length does not limit the grade, so it was not shortened.

Sign-off
--------

The whole sign-off of ``signoff/ats_fast.toml`` on route-fast-2 with ``--record`` (run ``signoff-fast``, commit
1e76385) gave SIGNOFF PASS with 28 checks passed, and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ats-fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +40.4 ps at SS and hold +3.2 ps at FF in both modes, port register skew 24.1 ps of the 40 ps allowed, IR drop
2.59% on VDD and 2.27% on VSS with the memories at 2.13 and 1.07 mW (estimates), 260.5 mW on the workload at TT
(an estimate, since the memories' power is what the limits state), 71,835 synthesized cells, coverage 100% of lines
and 99.3% of branches, and 18 of 20 control mutants caught (survivors 94 and 96, as in 1.0). DRC ran on 171 of the
851 windows that the tool samples. The own checks passed on the same layout (``make fast-checks``): the flow check,
scan shift and capture on every chain, four-state reset, the three equivalence proofs, the floorplan check against
the base's outline, pins and keep-outs, and 6.0% SLVT cells.
