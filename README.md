# sopris-ta: ATS translation agent

`ats` is one emulated PCIe ATS translation agent of a protocol exerciser, built in ASAP7 at 1.175 GHz as one flat
level (top module `ats_agent`). It answers Translation Requests from a 4-way hashed page table of 8,192 entries in 32
SRAM banks, issues Invalidate Requests under 32 ITags and retires them against Invalidate Completions, and injects
faults, delays and races from a schedule that the host programs over AXI4-Lite. It has 96 in-flight entries, a
64-deep request queue and 39 SRAM macros: 76,571 cells after synthesis and 110,896 instances after routing. A faster
speed grade of the base revision runs `clk` at 800 ps (1.25 GHz) on the same outline, pins and macros, and the
injection-count revision adds one register (INJECT_COUNT) to the late ECO as a functional ECO on its routed layout.
The low-power revision is the base with a clock gate in front of each memory clock pin, at about half the base's
power on the workload. The compact revision is the low-power revision on a die 5.4% smaller than the base's
(77,665 um2), with 146 groups of spare cells for metal-only changes.

![routed layout](runs/ats_layout.png)

**Status: all six configurations are rebuilt with the mended issue-slot logic and pass their whole sign-off runs
(SIGNOFF PASS, figures recorded in `runs/signoff.csv`); the own checks of all six pass (`make own-checks`, after the
runs).** Schedule and context commands now take issue slots ahead of held completions, and a queue of held
completions served by sparse free output cycles still asks for slots, so a configuration command is answered within
15 cycles while held completions wait under backpressure, and held completions released together among request gaps
leave within the Injection bound (record `runs/slots.rst`). Every layout was built again from the mended RTL. The
base (340 ps budgets, `icpl_` on the west edge) passed every check of `signoff/ats.toml` in run `signoff-slots-base`,
the late ECO (425 ps budgets, `icpl_` on the south edge) in `signoff-slots-eco`, the 1.25 GHz grade (800 ps, the
base's interface) in `signoff-slots-fast`, the injection-count revision (`ats-eco2`, the late ECO with INJECT_COUNT
at 0x034) in `signoff-slots-eco2-2`, the low-power revision (`ats-lp`) in `signoff-slots-lp` at 127.4 mW on the
workload (at most 225), and the compact revision (`ats-compact`) in `signoff-slots-compact` on a die of 77,665 um2
(at most 78,000) at 127.1 mW (at most 130). The layouts are those of commit 95ea232, and those runs ran the bench
of commit e8511f0. The bench of commit 326222c adds a core reset case: a page invalidated and answered before a core
reset must keep its R, W and X when it is translated after the reset, so a reset that leaves the invalidation
register live fails `+test=reset_core` (record `runs/reset_register.rst`). With it the bench, coverage and mutants
checks pass for the base, the grade, the injection-count and the low-power revisions (runs `so-func-base`,
`so-func-ats_fast`, `so-func-ats_eco2` and `so-func-ats_lp`; the compact revision shares the low-power revision's
RTL and bench), and every run passes on the synthesized and final netlists of all six layouts, built again at 4
threads from commit 1b5c3c7 (runs `so-gatesim-*`). No other check was run again. No release run has been made of
these layouts: release 1.4 (commit ad720b9, under Release below) holds the layouts from before the slot change.

## Targets and results

Every figure comes from the whole sign-off run of its configuration on the layouts of commit 95ea232, built at 4
threads (runs `signoff-slots-base`, `-eco`, `-fast`, `-eco2-2`, `-lp` and `-compact`; record `runs/slots.rst`, figures in
`runs/signoff.csv`), or from that layout's own reports where a row says so. Run records are in `runs/`, and
`runs/runs.csv` lists every run.

| target | specification | base (340 ps budgets, `icpl_` west) | ECO (425 ps budgets, `icpl_` south) | 1.25 GHz grade (base interface) | injection count (ECO with INJECT_COUNT) | low power (base with memory clock gates) | compact (low power on a smaller die, spare cells) |
|---|---|---|---|---|---|---|---|
| core clock `clk` | 851 ps (grade 800 ps); setup at SS, hold at SS and FF; 25 ps and 8 ps uncertainty, 5% OCV (10% on the memories) | `slack` 36 of 36: setup +21.7 ps (func, SS), hold +7.2 ps (func, FF) | `slack` 36 of 36: setup +21.7 ps (func, SS), hold +7.2 ps (func, FF) | `slack` 36 of 36: setup +25.2 ps (func, SS), hold +6.6 ps (FF, both modes) | `slack` 36 of 36: setup +21.2 ps (func, SS), hold +7.2 ps (func, FF) | `slack` 36 of 36: setup +60.5 ps (func, SS), hold +3.0 ps (FF) | `slack` 36 of 36: setup +58.6 ps (func, SS), hold +5.9 ps (FF) |
| `cfg_clk` | 1,702 ps (grade 1,600 ps), divided by two outside the block, related | timed with `clk`; `slack` and `crossings` pass | same | same | same | same | same |
| port budgets | 340 ps (`treq_`, `tcpl_`, `ireq_`, `icpl_`), 425 ps (`fill_`), 850 ps (`axi_`), 2.0 ns in shift; ECO: `tcpl_` and `icpl_` 425 ps; grade: 320, 400 and 800 ps | `slack`, `sdc`, `constrained` pass | `tcpl_` and `icpl_` held to 425 ps ahead of the locked entries; `slack`, `sdc`, `constrained` pass | `slack`, `sdc`, `constrained` pass | the late ECO's; `slack`, `sdc`, `constrained` pass | the base's; `slack`, `sdc`, `constrained` pass | the base's; `slack`, `sdc`, `constrained` pass |
| port register skew | 5% of the period from the mean (42.55 ps; grade 40 ps) | `clocks` passes: 20.6 ps worst | `clocks` passes: 20.6 ps worst | `clocks` passes: 20.6 ps worst | `clocks` passes: 20.7 ps worst | `clocks` passes: 33.3 ps worst | `clocks` passes: 34.0 ps worst |
| outline | about 1.6:1 at 66% | 362.016 x 226.800 um die (82,105 um2, 1.596:1); 64.1% of the placeable area at placement (floorplan check), 72.1% with the clock tree and hold buffers | unchanged (`frozen` outline) | the base's outline, pins, keep-outs and macro orientation; 64.4% at placement (floorplan check) | unchanged (`frozen` outline) | the base's outline, pins, keep-outs and macro places; 64.8% at placement (floorplan check) | at most 78,000 um2, 1.5 to 1.7 (`goals`): 352.512 x 220.320 um die (77,665 um2, 1.600:1); 68.0% of the placeable area at placement against 70% planned, band 66.3%, west strip 70.7% (floorplan check) |
| pins | transaction layer west, fill and AXI4-Lite north; ECO: `icpl_` south | floorplan check passes (west 456, north 376, east 66) | `icpl_` on M5 at the south edge from 2.412 um, 0.48 um pitch; `frozen` pins pass | as the base | as the late ECO (`frozen` pins and pin order) | as the base | the base's edges and order at its own places (floorplan check: west 456, north 376, east 66) |
| Vt | SLVT at most 25% of cells | 7.7% (SLVT check) | unchanged but 2 hold buffers | 8.0% (SLVT check) | not measured apart | 5.2% (SLVT check) | 5.4% (SLVT check) |
| IR drop | 3% per rail, memories at 2.0 and 1.0 mW (grade 2.13 and 1.07 mW; estimates) | `ir` passes: VDD 2.43%, VSS 2.14% | `ir` passes: VDD 2.43%, VSS 2.14% | `ir` passes: VDD 2.58%, VSS 2.28% | `ir` passes: VDD 2.43%, VSS 2.14% | `ir` passes: VDD 1.27%, VSS 1.05% | `ir` passes: VDD 0.81%, VSS 1.42% |
| DRC, LVS | no error | `drc` (171 of 851 windows) and `lvs` pass | `drc` and `lvs` pass; `frozen` passes (clock tree, logic, outline, pins but `icpl_`) | `drc` (171 of 851 windows) and `lvs` pass | `drc` (171 of 851 windows) and `lvs` pass; `frozen` passes (ports, clock tree with the 21 new sinks, outline, pins) | `drc` (171 of 851 windows) and `lvs` pass | `drc` (166 of 828 windows) and `lvs` pass |
| ECO size | at most 4% of instances added or moved | | 2 added, 2 moved of 110,896 (0.00%) | not applied | at most 1%: 320 added, 140 removed, none moved (0.30% of the placed cells, `goals`) | not applied | not applied |
| ECO clock tree | frozen | | clock comparison passes (1,918 cells, 25,019 register leaves); fails on a copy with one buffer moved | | clock comparison with the late ECO passes, the 21 new registers on existing leaves within 3.5 ps of each leaf's mean; fails on a copy with one buffer moved |  |  |
| hit throughput | one translation a cycle | `hit_throughput_pct` 100 | same RTL | 100, bench at 800 ps | 100 (patched bench) | 100 | 100 |
| hit latency | at most 11 cycles | `hit_latency_max_cycles` 9 | same RTL | 9 | 9 | 9 | 9 |
| delayed rate | E/D | 100% of E/D at D = 96, 144, 192 and 384 | same RTL | same | 100% of E/D | 100% of E/D | 100% of E/D |
| held completions | leave at most 16 cycles after release, plus the departures that the interface specification counts | holds released together: 12, 13, 14 cycles; same cycle: 12 to 26; third held with stalls: at most 149; 40 released among request gaps: at most 68, least margin to the bound 14 (bench) | same RTL | same, at 800 ps | same (patched bench) | same | same |
| request queue | 64 requests absorbed | 64 queued under a stall, then drained (`+test=backpressure`) | same RTL | same | same | same | same |
| size | about 85,000 instances; E from 16 to 96 | E = 96: 76,571 synthesized cells, 110,896 routed instances | 110,898 | 77,234 synthesized cells, 111,354 routed instances | 111,078 routed instances | 78,416 synthesized cells, 107,906 routed instances | 78,416 synthesized cells, 101,450 routed instances with 1,460 spare cells |
| hold buffers | (found in 1.0) | 18,878, 1,517.9 um2 (`make hold-report`) | the base's and 2 more | 17,481, 1,382.0 um2 (`make hold-report`) | the late ECO's and 3 more | 15,090, 1,183.2 um2 (`make hold-report`) | 7,122, 561.7 um2, 4,289 on scan connections (`make hold-report`) |
| power | (no bound; low power: at most 225 mW; compact: at most 130 mW) | 243.7 mW on the workload at TT (estimate) | 243.7 mW (estimate) | 260.2 mW (estimate) | 243.8 mW (estimate) | at most 225 mW (`goals`): 127.4 mW on the workload at TT (estimate) | at most 130 mW (`goals`): 127.1 mW on the workload at TT (estimate) |
| coverage | 90% of lines and branches | 100% of lines, 99.3% of branches | same RTL | 100% and 99.3% | 100% of lines, 99.3% of branches of the patched RTL | 100% of lines, 99.3% of branches | 100% of lines, 99.3% of branches |
| mutants | 85% overall, 70% in control | `mutants` passes: 30 of 30 overall, 18 of 20 in control | same RTL | `mutants` passes: 30 of 30 overall, 18 of 20 in control | `mutants` passes: 30 of 30, 18 of 20 in control (none in the new logic in the default draw) | `mutants` passes: 29 of 30 overall, 18 of 20 in control | `mutants` passes: 29 of 30 overall, 18 of 20 in control |
| equivalence | routed netlist equal to the RTL | `equiv` 6 of 6, `rtl` 7 of 7 (11 of 80,612 points on random runs); own check proves it | `equiv` 6 of 6, `rtl` 7 of 7; own check proves the ECO netlist equal to the RTL | `equiv` 6 of 6, `rtl` 7 of 7; own checks prove the synthesized and layout netlists equal to the RTL | `equiv` 6 of 6 and `rtl` 7 of 7 against the patched RTL; own checks prove the layout netlist equal to the patched RTL and its synthesis | `equiv` 6 of 6, `rtl` 7 of 7; own checks prove the synthesized and layout netlists equal to its RTL | `equiv` 6 of 6, `rtl` 7 of 7; own checks prove the synthesized and layout netlists (without the spare cells) equal to its RTL |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan with floorplan, clocking, power and sizing (`doc/plan.rst`), the review
  table with 60 faults and their fixes (`doc/design_review.rst`), and the integration notes (`doc/integration.rst`).
- Two Murphi models of the invalidation protocol pass (`make model`), and each of 24 broken copies fails.
- RTL at E = 96 with all 39 macros behind wrappers. The request queue absorbs 64 requests under a stalled
  completion port and drains before new requests are taken. Held completions leave in the order in which they
  became ready, and each release that finds no free output cycle gets an issue slot of its own, so releases that
  fall due together leave 12, 13 and 14 cycles after their release times under full-rate hits, and with a third of
  the requests held and output stalls no held completion waits more than 149 cycles (`runs/order.rst`). Schedule and
  context commands take issue slots ahead of held completions, and releases that wait together keep asking for slots
  between sparse free output cycles, so commands under backpressure are answered within 15 cycles and 40 holds
  released among request gaps leave within the Injection bound (`runs/slots.rst`). The two
  searches over all 96 in-flight entries (the lowest idle entry, the next held completion) are log-depth trees in
  every configuration. The self-checking testbench passes all 12 runs, with coverage and mutants above their bars;
  its model checks each held completion's departure against the Injection bound and the release order. Its core
  reset test translates, after a reset, a page whose invalidation was answered before it, and fails when the
  invalidation register's active flag comes out of reset set (`runs/reset_register.rst`).
- The base at full size from RTL to GDS and hand-off views (SS, TT and FF Liberty, LEF, netlist, SPEF, SDC): floorplan
  by query, power grid to M9, 32 scan chains, clock trees, repair at two corners in both modes, routing on M2 to M7
  with no router violation. Every sign-off check passed in its whole run (`signoff-slots-base`), and its figures
  are recorded in `runs/signoff.csv`.
- The ECO as scripted stages on the routed base: 425 ps budgets, `icpl_` on the south edge, 2 hold buffers added
  and 2 moved on the rebuilt base, the clock network unchanged by comparison, equivalence to the RTL proved,
  scan shift through the ECO's netlist. It gave SIGNOFF PASS in its whole run (`signoff-slots-eco`). The flow check
  judges its final layout and the injection-count revision's as it judges the base's, in CI too.
- Own checks on both revisions: scan shift, scan capture (one capture edge on every chain against the synthesized
  netlist), four-state reset, equivalence of the synthesized and layout netlists to the RTL, floorplan, SLVT and
  hand-off pin checks, each seen to fail on a bad input.
- The 1.25 GHz grade (`make fast`): the base revision at an 800 ps `clk`, with its own constraints and flow
  settings. Its hold repair pads only the ends under the margin (17,481 hold buffers against the base's 18,878).
  It gave SIGNOFF PASS in run `signoff-slots-fast` (setup +25.2 ps at SS).
- The injection-count revision (`make eco2`): INJECT_COUNT at 0x034, specified in the interface specification
  (Injection count) and read by an independent review (rows 37 to 57), put into the late ECO's routed layout as a
  functional ECO. The patched RTL, synthesized with the base's settings, is the reference; only the logic with no
  match in the routed netlist was copied (197 gates, 21 scan registers on existing clock leaves and in the nearest
  chains, 140 gates removed; a register far from every sink of its leaf moves next to the nearest one), of several matching nets the one fewest gates behind a register, repair touched only
  the changed nets and their neighbours, and the clock network is unchanged but for the new sinks. It passes its
  whole sign-off (`signoff-slots-eco2-2`), three equivalence proofs, scan shift through every chain and its hand-off
  pin check. The patched bench checks the count in every run that can
  see it, and fails on 16 broken copies written apart from the revision's RTL and on 12 of 13 faults written into
  that RTL (`make eco2-faults`; `runs/eco2.rst`, review rows). Since release 1.2 it also checks reads beside
  configuration writes, a core reset at every edge around a read's take edge, writes to every read-only register
  and that a read takes no issue slot.
- The low-power revision (`make lp`): the base's power broken down by kind and unit (`scripts/power_breakdown.py`,
  `runs/lp.rst`) showed 135.9 of its 243.0 mW in the 43 memory clock pins, toggling on every edge while the lookup
  banks act on 10% of the workload's cycles. Each memory clock pin is now behind a clock gate opened by the
  memory's own enable or `test_mode` (define `ATS_MEMORY_CLOCK_GATES`, review row 58, an assertion in each
  wrapper), placed where the base put the memory's clock buffer. The grade's hold repair of missed ends with 12 ps
  on the fill and AXI4-Lite inputs came with it. It gave SIGNOFF PASS in run `signoff-slots-lp` at 127.4 mW
  on the workload (47.7% under the base's 243.7 mW), and every own check passes on it. The saving rests on the
  memories' views, which charge the same 1.345 pJ to a clock edge whether `ce_in` is high or not; a compiled SRAM
  that holds its internal clock while disabled would draw much less on idle edges, so the saving is an estimate for
  these views, and would be smaller with such memories.
- The compact revision (`make compact`): the low-power revision's design on an outline derived from the measured
  areas (the plan, The compact revision): die margins of 0.864 and 1.08 um, bank channels of 2.848 um, 70%
  planned utilization (68.0% at placement). Each scan chain is put in order of the clock leaves once the tree is
  built, which leaves 7,122 hold buffers against the low-power revision's 15,090. 146 groups of spare cells (two
  inverters, NAND2, NOR2, AOI21, OAI21, AO22 as a multiplexer, a buffer and a scan flop, with a tie cell) are
  spread over the band and the west strip, kept out of repair and the chains, and listed in `doc/spare_cells.csv`;
  the plan says how a metal-only change uses them. The north ports' buffers stand under their pins, and a route fix
  stage mends what detailed routing leaves (nothing on this layout). It passes its whole sign-off
  (`signoff-slots-compact`), its
  own checks (the floorplan check fails on its placement with one spare group removed) and its hand-off pin check.
- Hand-off views of every configuration in both modes: the SDC and the Liberty views at SS, TT and FF of `func` and
  of `shift`.

Open:

- Known weaknesses: two control mutants survive (95, `central_pasid_q` loading in every cycle; 97, entry 10's late
  mark), so far without a directed test or a proof. The scan capture simulation is a sample at one random state and
  misses a swap of two context-table read bits. The 11-cycle bound covers the requests that the interface
  specification lists (accepted after a cycle with no request waiting, `tcpl_ready` high from the cycle before);
  with `tcpl_ready` high, an empty queue takes no request while the in-flight table is full, since queuing there
  would raise the held rate above E/D. DRC is judged on a sample of 171 of 851 windows. The memories have typical
  views only, so their timing, power and IR-drop figures are estimates.
- Core reset case: it tries one invalidation (one page, order 0, PASID valid, function A) and a translation with
  that PASID, and not a range, an invalidation of all PASIDs, the default PASID or a global page. Its page is translated
  once the contexts are written again after the reset, tens of cycles after it (the translation in the first cycle
  after the reset is answered UR), so a register that stayed live for a few cycles only would pass. The cases that
  reset while an invalidation is queued, waiting or just transferred still invalidate random pages. A reset fault in
  the register's group copies alone lasts one cycle and is not caught.
- Held completions: the model's order check judges no pair in which a held completion went straight from its build
  stage to the output (1,924 such pairs in `+test=delay` of run `signoff-slots-base`, which the interface specification allows), and
  pairs whose ready cycles it can only bound within the build stage's range are left undecided and counted. The
  model counts fills, table accesses and configuration commands from 8 or 16 cycles before a release toward the
  bound, more than the design can take, and counts no plain register read, from a reading of the RTL that gives
  them no issue slot. The case with a third of the requests held checks a bound of 666 cycles, loose against the
  149 it measures. With request gaps the 40 holds of the gap case fall due over 14 and 20 cycles rather than in one,
  and that case fails on any fill or configuration access during its requests, so the bound's term for such slots
  is not exercised there. The 32-cycle bound on configuration accesses under backpressure holds a margin of 15
  cycles for register stages that the documents do not give. Random runs with seeds other than 1 and 2, which the bench does not list, stop on bench errors
  (a schedule entry the bench never wrote) with seeds 4, 6 (Verilator only) and 9. The exception for command
  writes that meet a core reset after the core took them (Resets, in the interface specification) rests on a
  reading of the RTL, not on a simulation.
- Layout: the routed base holds 72.1% of its placeable rows with the clock tree and 18,878 hold buffers (64.1% at
  placement); the floorplan check judges the placement figure and notes the other. The hold buffers on scan links
  (14,753 in the base) were not cut with the compact revision's chain order in the other configurations.
- The injection-count revision: its patch copies 197 gates where a hand patch would need about two gates a bit,
  since synthesis regrouped the read multiplexer. No mutant of the default draw lies in the new logic. Of the
  faults written into its RTL, one (the increment without its valid term) survives: argued to change nothing, since
  the action is zero outside its valid cycle, but the equivalence tool left it undecided, so `make eco2-faults`
  ends with status 1 (not run again on this layout). A read beside a write is bounded only by its data handshake,
  the same-edge order of a read and a write is open, no command write meets a count read, the reset sweep runs on
  an idle bus, and unaligned addresses other than 0x035 to 0x037 are not tested. Other mutant draws (seed 12) fail
  the bar on survivors in the base logic.
- The low-power revision: mutant 12 of its draw survives (`wen_in` stuck at 1 at a queue register file: with the write clock gated by the same enable it changes nothing unless `test_mode` is high, which the bench never sets; with `test_mode` forced high the revision fails the bench even without a mutant, so test mode gives no better test, `runs/lp.rst`). Its port register skew is 33.3 ps against the bound of 42.55 ps. Its hold at FF is +3.0 ps at sign-off. Its clock tree, sizing and
  threshold-voltage recovery were not worked on, and its chains keep the base's order by location (15,090 hold
  buffers). The wrappers' assertion catches an edge passed without the enable; a dropped enabled edge is caught
  only by the bench's data checks.
- The compact revision: its chains keep their membership by location, so the band's chains cross many clock
  leaves and 4,289 hold buffers remain on scan connections; chains of whole leaves were not tried. Its first global
  route left 1,038 tracks of overflow, which detailed routing cleared. Its bench is the low-power revision's, so mutant 12 survives there too. No metal-only
  change has yet been made with the spare cells.
- The grade: the late ECO is not applied to it. 13,234 of its hold buffers sit on scan connections; a chain order
  that follows the clock arrival could remove many of them, and was not tried. The `+test=...` bench runs take
  their period from the design description, so the grade's bench runs at 800 ps, while the four-state reset
  simulation keeps its 851 ps clock, which does not bear on what it checks.

## Building

The flow needs a synthesis tool, a place-and-route tool that takes OpenROAD's commands, an event-driven simulator and
an equivalence checker, which [tools/README.rst](tools/README.rst) names with their versions and the steps that each
runs. It also needs OpenROAD and KLayout (with its Python module) for the pictures and the GDS merge, the ASAP7
platform of OpenROAD-flow-scripts with its fakeram and fakeregfile views, GNU Make, Python 3 and the sign-off command
`signoff`, which the project needs and which judges every result. The whole sign-off takes about 36 GB of memory a
configuration. `build/` may be a link to a cache folder, and make creates it otherwise.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow at full size to the final layout, the flow check (router violations, wiring faults and slack against `signoff/pending`), `signoff run --early` on the placed layout, the floorplan and SLVT checks, the scan shift and capture and four-state reset simulations and equivalence; for the grade, lock, design and bench at 800 ps, its flow beside the base's, and its flow check, early sign-off, floorplan and SLVT checks and layout equivalence; for the injection-count revision, lock, design and bench on the patched copies, and the late ECO and the revision routed in the background after the base (with their clock comparisons, instance counts and pin checks), then the flow check of each one's final layout, that check's failure on copies of the late ECO's final report with one fault each, and the wiring count's rise when one net of the late ECO's layout loses its wiring, and scan shift through the revision's chains; for the low-power revision, lock, design and bench, its placement beside the base's flow, and `signoff run --early` and the floorplan check on that placement; for the compact revision, its placement beside them, `signoff run --early` on it (lock, constraints, taps), its floorplan check and that check's failure on the placement with one spare group removed (its design and bench are the low-power revision's RTL, which CI runs). CI routes the base, the late ECO, the grade and the injection-count revision; it places the low-power and compact revisions and does not route them. It ends with a count of passed and failed checks |
| `make synth`, `make place`, `make route`, `make finish` | the base flow up to each stage, restarting from the first stage whose inputs' content changed |
| `make eco` | the late ECO on the routed base, under `build/ats_eco`, with its clock comparison, instance count and pin check; `make eco-flow-check` and `make eco2-flow-check` judge the final layouts of the late ECO and the injection-count revision as `make flow-check` judges the base's, `make eco-flow-fault` shows that check failing on copies of the late ECO's final report with one fault written into each, and `make eco-wiring-fault` shows the report's wiring count rising when one net of the late ECO's layout loses its wiring |
| `make eco2` | the injection-count revision on the late ECO's routed layout, under `build/ats_eco2`: patched copies and their synthesis, the patch, its stages, the clock comparison, instance count, pin check and picture |
| `make eco2-faults` | 13 faults written into copies of the revision's RTL, each through the revision's bench; the table goes to `build/ats_eco2/faults/faults.txt`, and a fault that the bench misses ends it with status 1 |
| `make fast` | the 1.25 GHz grade from RTL to GDS, under `build/ats_fast` (the same as `make finish DESIGN=ats_fast`) |
| `make lp` | the low-power revision from RTL to GDS, under `build/ats_lp` (the same as `make finish DESIGN=ats_lp`) |
| `make compact` | the compact revision from RTL to GDS, under `build/ats_compact` (the same as `make finish DESIGN=ats_compact`); `make compact-spares` writes `doc/spare_cells.csv` from its routed layout, and `make compact-spare-fault` shows the floorplan check failing on its placement with one spare group removed |
| `make handoff`, `make eco-handoff`, `make fast-handoff`, `make eco2-handoff`, `make lp-handoff`, `make compact-handoff` | GDS, LEF, netlist, SPEF at SS, TT and FF, and the SDC and Liberty at SS, TT and FF of both modes (`func` and `shift`), under each configuration's `handoff` folder |
| `make checks`, `make fast-checks`, `make lp-checks`, `make compact-checks` | scan shift and capture, four-state reset and equivalence checks; for the grade, the low-power and the compact revisions also the flow, floorplan and SLVT checks |
| `make clock-report`, `make hold-report` | the clock trees (insertion delay, levels, skew) and the hold buffers (count, area, chains, power) of a final layout; `DESIGN=ats_fast` for the grade, `DESIGN=ats_lp` for the low-power revision, `DESIGN=ats_compact` for the compact revision; `make picture` writes a routed layout's picture to `runs/` |
| `make signoff` | the six configurations and their views (the late ECO with the injection-count revision beside the grade, the low-power and the compact revisions), a whole `signoff run` of each of `signoff/ats.toml`, `ats_eco.toml`, `ats_fast.toml`, `ats_eco2.toml`, `ats_lp.toml` and `ats_compact.toml` one at a time on `SIGNOFF_JOBS` cores (11: the compact revision's whole run took 27 min on 11 cores), and the own checks of all six (`make own-checks`); `SIGNOFF_ARGS` may add `--record` or `--release` |
| `make release-narrow` | release 1.4's run, which runs at its commit ad720b9: the same builds, SIGNOFF PASS with the release bars for `ats`, `ats-eco` and `ats-compact`, the netlists and layouts of the five configurations of release 1.3 compared with its own (`runs/release_1_3.sha256`, written by `make release-sums` in a clean build of commit 5d6c641), and the own checks of all six. The layouts of later commits differ from release 1.3's, so its comparison fails there; it stays for release 1.4's record and is not part of CI or `make signoff` |
| `scripts/power_breakdown.py RUN NETLIST` | a sign-off run's power by kind of cell, by unit and leakage by threshold voltage (the tables of `runs/lp.rst`) |
| `make model` | the two Murphi models of the invalidation protocol (outside CI; Debian package `rumur`) |

`THREADS` (4 by default, the count at which every recorded run was made) sets every tool's threads. Runs repeat
exactly at a fixed thread count.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan, clocking and sizing.
- `doc/interface.rst`: the ports, registers and rules, enough to verify from.
- `doc/design_review.rst`: faults found in the plan and later, their fixes and the tests that cover them.
- `doc/integration.rst`: the integration notes for the top: both revisions, pins, clocks, resets, budgets, grid and
  views.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that
  decided something.

## Release

Since release 1.4 the completion builder serves held completions in release order, configuration commands take
issue slots ahead of held completions, and every configuration was rebuilt and signed off again in whole runs
(Status above); no release run has been made of these layouts.

Release 1.4 is commit ad720b9 (record `runs/release.rst`). It adds the compact revision. The steps of `make
release-narrow`, run from a clean checkout of it beside the locked copies, gave SIGNOFF PASS with the release bars for
`ats` (29 checks), `ats-compact` (29) and `ats-eco` (30), each with `lock` and `record` passing; the netlists and
layouts of the five released configurations equal release 1.3's (`runs/release_1_3.sha256`), whose verdicts stand for
the grade, the injection-count and the low-power revisions, which were not judged again; the own checks of all six
passed. The late ECO's and the compact revision's runs were made twice, since the disk filled during the first. All
six configurations were signed off at that commit.

Release 1.3 is commit 5d6c641 (record `runs/release.rst`). It adds the low-power revision. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it gave SIGNOFF PASS with the release bars for `ats` (28 checks),
`ats-eco` (29), `ats-fast` (28), `ats-eco2` (29) and `ats-lp` (28), each within 2% of `runs/signoff.csv`; the own
checks passed on all five, and `make signoff` ended with exit status 0. The checkout had no locked copies beside
it, so the sign-off command's `lock` check was not applicable in that run (hence one check fewer than in release
1.2); the same commit's `lock` check, run on its own beside the locked copies, passed for all five. Clean builds of
release 1.2 (commit d61cab8) and of the low-power revision's signed-off layout (commit 366ac7d) made beside the run
equal its layouts byte for byte. All five configurations are signed off.

Release 1.2 is commit d61cab8 (record `runs/release.rst`). It adds the injection-count revision. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it rebuilt the base, the ECO and the grade byte for byte as in
release 1.1, built the revision as in run `signoff-eco2`, and gave SIGNOFF PASS with the release bars for `ats` (29
checks), `ats-eco` (30), `ats-fast` (29) and `ats-eco2` (30), each within 2% of `runs/signoff.csv`. The own checks
passed on all four, and `make signoff` ended with exit status 0. All four configurations are signed off. Since the
release: commit 763b36f makes the late ECO's constraint copies with the revision's patched sources, which CI's
check of the revision's function needed before any layout (no result changes); commit 1eebeb2 adds checks to the
revision's bench; commit 4b5bba7 adds `make eco2-faults`. Run `signoff-eco2-b` signs the revision off again with
that bench; the release run was not repeated.

Release 1.1 is commit 94f7646 (record `runs/release.rst`). It adds the 1.25 GHz grade. `make signoff
SIGNOFF_ARGS=--release` from a clean checkout of it rebuilt the three configurations, the base and the ECO identically
to release 1.0, and gave SIGNOFF PASS with the release bars for `ats` (29 checks), `ats-eco` (30) and `ats-fast` (29),
each within 2% of `runs/signoff.csv`. The own checks passed on all three, and `make signoff` ended with exit status 0.
All three configurations are signed off.

Release 1.0 is commit 2d4a10d (record `runs/release.rst`). `make signoff SIGNOFF_ARGS=--release` from a clean
checkout of it rebuilt both revisions identically and gave SIGNOFF PASS for the base with the release bars, its
figures within 2% of `runs/signoff.csv`, and SIGNOFF PASS for the ECO with the release bars (30 checks, its figures
within 2% of the record). Both revisions are signed off. The same run's own checks passed on both revisions (scan
shift and capture, four-state reset, equivalence, floorplan, SLVT, the ECO's clock comparison, which also caught its
fault copy, and the ECO's scan shift and equivalence), and `make signoff` ended with exit status 0.
