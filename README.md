# sopris-ta: ATS translation agent

`ats` is one emulated PCIe ATS translation agent of a protocol exerciser, built in ASAP7 at 1.175 GHz as one flat
level (top module `ats_agent`). It answers Translation Requests from a 4-way hashed page table of 8,192 entries in 32
SRAM banks, issues Invalidate Requests under 32 ITags and retires them against Invalidate Completions, and injects
faults, delays and races from a schedule that the host programs over AXI4-Lite. It has 96 in-flight entries and 39
SRAM macros: 72,006 cells after synthesis and 99,943 instances after routing.

![routed layout](runs/ats_layout.png)

**Status: not signed off.** The block is routed and timed at full size, and the sign-off command has judged it, but
some checks still fail or have not yet passed on the latest layout. They are listed below and in `signoff/pending`.
The RTL is frozen at commit 8775c3c. The ECO has not been started.

## Targets and results

Layout figures come from the flow at commit 30d5012 (run route-e96-b, 4 threads) and the first whole sign-off run on
it, unless a row names another run. Function figures come from the bench at commit e26399d. Run records are in
`runs/`.

| target | specification | measured | source |
|---|---|---|---|
| core clock `clk` | 851 ps; setup at SS 0.63 V 100 C, hold at SS and FF; 25 ps and 8 ps uncertainty, 5% OCV | sign-off `slack`: 36 of 36 items pass in `func` and `shift` at both corners. Flow report: setup +34.4 ps (func, SS), hold +2.3 ps (FF) | route-e96-b, whole sign-off run |
| `cfg_clk` | 1,702 ps, divided by two and related | timed with `clk`; `slack` passes | same |
| port budgets | 340 ps (`treq_`, `tcpl_`, `ireq_`, `icpl_`), 425 ps (`fill_`), 850 ps (`axi_`), 2.0 ns in shift | sign-off `sdc` and `constrained` pass; the flow closes `tcpl_`/`icpl_` at 425 ps | same |
| port register skew | 5% of the period (42.6 ps) from the mean | **fails**: one fill register 67.7 ps at SS, 48.0 ps at TT | same |
| outline | rectangle about 1.6:1 at 66% | frozen at 357.696 x 222.480 um core (1.61:1); 66.8% of the placeable area after routing (16,006 of 23,971 um2); setup +19.6 ps, hold +5.5 ps, no router violation by the flow's report, not yet judged by sign-off | route-e96-d |
| pins | transaction layer west, fill and AXI4-Lite north | floorplan check passes (west 456, north 376, east 66, south 0) | route-e96-b |
| layers | signals M1 to M7, M8/M9 power | floorplan check and sign-off `routing` pass | same |
| Vt | SLVT at most 25% of cells | 5.2% (SLVT check) | commit e26399d, 4 threads |
| IR drop | 3% per rail | sign-off `ir` passes: 1.93% on VDD, 2.40% on VSS (estimates: the memories have typical views only) | re-run on route-e96-c |
| DRC, LVS | no error | sign-off `drc` and `lvs` pass | whole sign-off run |
| hit throughput | one translation a cycle | `hit_throughput_pct` 100 | bench, `+test=workload` |
| hit latency | at most 11 cycles | `hit_latency_max_cycles` 9 | bench, `+test=workload` |
| delayed rate | E/D | 100% of E/D at D = 96, 144, 192 and 384 | bench, `+test=delay` |
| size | about 85,000 instances; E from 16 to 96 | E = 96: 72,006 synthesized cells, 99,943 routed instances | sizing record |
| coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | sign-off `mutants`, whole sign-off run |
| equivalence | routed netlist equal to the RTL | sign-off `equiv` (6 of 6) and `rtl` (7 of 7) pass; the own check (`make equiv`) proves it too | re-run on route-e96-c |

## What is closed and what is open

Closed:

- Specification (`doc/interface.rst`), plan with floorplan, clocking, power and sizing (`doc/plan.rst`), and the
  review table with 21 faults and their fixes (`doc/design_review.rst`).
- Two Murphi models of the invalidation protocol pass (`make model`), and each of 24 broken copies fails.
- Full RTL at E = 96 with all 39 macros behind wrappers. The self-checking testbench passes all twelve runs, with
  coverage and mutants at their bars.
- The flow at full size from RTL to GDS and hand-off views: floorplan by query, power grid to M9, scan (32 chains),
  clock trees, repair at two corners in both modes, routing on M2 to M7 with no router violation.
- Sign-off `slack`, `sdc`, `constrained`, `exceptions`, `corners`, `routing`, `drc`, `lvs`, `grid`, `macros`,
  `placement`, `size`, `design`, `bench`, `coverage`, `mutants` and `goals` pass on run route-e96-b, and `rtl`,
  `equiv`, `crossings`, `electrical`, `parasitics`, `power` and `ir` on route-e96-c.
- Own checks: scan shift through every chain, four-state reset simulation, equivalence of the synthesized and the
  layout netlists to the RTL, floorplan and SLVT checks, each seen to fail on a bad input.

Open (each is a row of `signoff/pending`):

- Port register skew: one fill register is 67.7 ps from the mean at SS, over the 42.6 ps limit.
- Sign-off `gatesim` has not passed on the final netlist: the first whole run could not read it, because the flow
  gave two kinds of buffer the names of their nets. The flow is fixed, and on the fixed layout (route-e96-c) `rtl`,
  `equiv`, `crossings`, `electrical`, `parasitics`, `power` and `ir` pass; `structure` failed only on the reserved
  port bits, which are now allowed with their reason.
- No run is recorded in `runs/signoff.csv`, so the sign-off `record` check fails.
- The locked limits plan 170,000 cells where the requirements give about 85,000 instances.
- The frozen outline (run route-e96-d) has not yet had a whole sign-off run. The sign-off figures above are from
  the runs on the first outline.
- The ECO (budgets of 425 ps and `icpl_` on the south edge) has not been started.
- Known weaknesses: the request queue holds at most two requests in every bench run, because `treq_ready` admits a
  request only with an in-flight entry reserved for it, so a surviving mutant on the queue's write enable cannot be
  caught at the ports. Two more mutants survive, argued but not proved to be unobservable. Capture mode of the scan
  is neither simulated nor proved.

## Building

The flow runs on the installed tools of the `chip` machine: the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, and the sign-off command `signoff`, which the project needs and which judges every result. `build/` may be
a link to a cache folder, and make creates it otherwise.

| command | what it does |
|---|---|
| `make test` | what CI runs: lock, design, bench, mutants and coverage through `signoff`, the flow at full size to the final layout, the flow check (router violations and slack against `signoff/pending`), `signoff run --early` on the placed layout, the floorplan and SLVT checks, the scan shift and four-state reset simulations and equivalence; it ends with a count of passed and failed checks |
| `make synth`, `make place`, `make route`, `make finish` | the flow up to each stage, restarting from the first stage whose inputs' content changed |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for the top, under `build/ats/handoff` |
| `make checks` | scan shift, four-state reset and equivalence checks |
| `make signoff` | the final layout and its views, a whole `signoff run`, and the own checks |
| `make model` | the two Murphi models of the invalidation protocol (outside CI; Debian package `rumur`) |

`THREADS` (4 by default, the count at which every recorded run was made) sets every tool's threads. Runs repeat exactly at a fixed thread count.

## Documents

- `doc/plan.rst`: the plan, which is the specification with its floorplan, clocking and sizing.
- `doc/interface.rst`: the ports, registers and rules, enough to verify from.
- `doc/design_review.rst`: faults found in the plan and later, their fixes and the tests that cover them.
- `runs/`: the run table (`runs.csv`) and a record of each run that decided something.
