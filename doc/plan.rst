Plan of the ATS translation agent
=================================

The agent is one emulated PCIe ATS translation agent of the protocol exerciser, which has two x16 ports with one
agent each. It answers Translation Requests from a 4-way hashed page table held in 32 SRAM banks, issues Invalidate
Requests under 32 ITags and retires them against Invalidate Completions, and injects faults, delays and races from a
schedule that the host programs over AXI4-Lite. Hits run at one translation a cycle, and an undelayed hit leaves
within 11 cycles of its acceptance.

We build it in ASAP7 at 1.175 GHz as one flat level (``ats``, top module ``ats_agent``). It has about 85,000 instances
and 39 SRAM macros, below the 110,000 cells that one ASAP7 level fits on our machine, so a partition would only add
views and budgets. The number of in-flight entries E (parameter ``INFLIGHT_ENTRIES``, 16 to 96, planned 64) sizes the
design. Ports, fields, registers and the ordering rules are given in *Interface of the ATS translation agent* and are
not repeated here.

Targets
-------

===============================  =====================================================================================
item                             target
===============================  =====================================================================================
core clock ``clk``               851 ps (1.175 GHz)
configuration clock ``cfg_clk``  1,702 ps (587.5 MHz), divided by two from the root of ``clk`` outside the block
shift mode                       both clocks at 5.0 ns (200 MHz)
corners                          setup at SS (0.63 V, 100 C), hold at SS and FF
derates                          5% on cells and nets, early and late, and 10% on the SRAM macros, which have only a
                                 typical view
uncertainty                      setup 25 ps, hold 8 ps
port budgets                     ``treq_`` and ``ireq_`` 340 ps, ``tcpl_`` and ``icpl_`` 340 ps (425 ps after the
                                 ECO), ``fill_`` 425 ps, ``axi_`` 850 ps against ``cfg_clk``, ``scan_*`` and
                                 ``test_mode`` 2.0 ns in shift (340 ps in func where a timed path exists), all counted
                                 from the mean clock arrival at the registers
port drive and load              ``BUFx4_ASAP7_75t_L`` on ``clk`` and ``cfg_clk``, ``BUFx2_ASAP7_75t_L`` on every
                                 other input, 10 fF on outputs
size                             about 85,000 instances (estimate), 39 SRAM macros
outline                          rectangle of about 1.6:1 at 66% utilization, fixed at RTL freeze
pins                             the four transaction-layer interfaces on the west edge, ``fill_``, ``axi_``, clocks
                                 and resets on the north, scan and ``test_mode`` on the east, none on the south in the
                                 base (``icpl_`` after the ECO)
layers                           signals on M1 to M7, M8 and M9 for power only
Vt                               LVT without limit, SLVT at most 25% of cells
IR drop                          static, 3% per rail (21 mV of the 0.7 V typical supply), with 2.0 mW per 256x128
                                 macro and 1.0 mW per other macro
throughput                       one hit a cycle (``hit_throughput_pct`` 100), and E/D translations a cycle within 5%
                                 when every request is held D cycles
latency                          an undelayed hit within 11 cycles (``hit_latency_max_cycles``), under the conditions
                                 in Translation pipeline
===============================  =====================================================================================

The run ``+test=workload`` prints both bench figures.

Units and memories
------------------

===================  ================  ===============================================================================
unit                 module            contents
===================  ================  ===============================================================================
Intake               ``ats_intake``    ``treq`` port register, 64-deep request queue with bypass, context table,
                                       sequence number, slot insertion
Lookup               ``ats_lookup``    set hash, one address register per way, 32 banks, 8:1 bank select and tag
                                       compare per way, fill port
In-flight table      ``ats_inflight``  E entries in flops, each with its translation, its match bit and 32 mark bits
ITag tracker         ``ats_itag``      32 ITags with their states, counts and targets, the 8-entry command queue,
                                       ``ireq`` output, ``icpl`` capture
Injection scheduler  ``ats_inject``    schedule memory, match and action registers, race invalidations
Completion builder   ``ats_complete``  build stage, 128-slot hold buffer with release times, ``tcpl`` output register
Configuration        ``ats_config``    AXI4-Lite slave in ``cfg_clk``, the registers and staging words in ``clk``
===================  ================  ===============================================================================

Every macro, clock gate and synchronizer is instantiated through a wrapper of our own. The macros' behavioral models
are ours too, with the LEF's pin names, because the kit's register-file models have the wrong ports. Read data
appears one cycle after the address, 218 ps after the clock in the typical view (estimate).

.. list-table::
   :header-rows: 1
   :widths: 20 7 14 12 47

   * - macro
     - count
     - size (um)
     - area (um2)
     - use and instances
   * - ``fakeram_256x128``
     - 32
     - 16.72 x 84.0
     - 44,943
     - page-table banks, ``u_lookup.g_way[w].g_bank[b].u_bank.u_ram`` (way w 0 to 3, bank b 0 to 7)
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - 2,107
     - context table ``u_intake.u_context.u_ram``, schedule ``u_inject.u_sched_lo.u_ram`` and
       ``u_inject.u_sched_hi.u_ram``
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0
     - 468
     - request queue, 64 x 128, ``u_intake.u_queue_lo.u_ram`` and ``u_intake.u_queue_hi.u_ram``
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - 562
     - hold buffer, 128 x 128, ``u_complete.u_hold_lo.u_ram`` and ``u_complete.u_hold_hi.u_ram``
   * - total
     - 39
     -
     - 48,080
     -

Set bits 10:8 select the bank within a way and bits 7:0 the row. Every macro has its pins on its left edge on M4.

Clocks, resets and modes
------------------------

* ``cfg_clk`` is divided by two from the root of ``clk`` outside the block and enters on its own port. It rises with
  every other ``clk`` edge. The constraints time the two clocks together as related clocks, and the ``cfg_clk`` tree
  is balanced to the ``clk`` tree at the few hundred registers where the domains meet. Every crossing is timed in one
  ``clk`` period, so no multicycle path is declared.
* The ``cfg_clk`` domain holds only the AXI4-Lite slave. Every register that steers the core is in ``clk``.
* A command from the slave stays stable for a whole ``cfg_clk`` cycle, which is two ``clk`` edges. A toggle flop in
  the ``cfg_clk`` domain marks the phase, and the core compares it with its own copy to take a command only on the
  ``clk`` edge that follows a ``cfg_clk`` edge. The command carries its own valid bit, so a phase change caused by a
  configuration reset takes nothing. Replies from the core are held until the next ``cfg_clk`` edge.
* Each reset enters a two-flop synchronizer in its own domain, on assertion as well as on release. Every other
  register has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset. The reset input
  keeps a max-delay bound into the synchronizer's first flop instead of a false path.
* Every ready and valid output is ANDed with the synchronized reset of its domain. The gate takes the synchronizer's
  clocked output, so reset entry and exit at the ports are timed paths. What each reset alone does is given in
  *Interface of the ATS translation agent*, section Resets.
* There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are held low by case analysis. In ``shift``, both
  are high, both clock ports run at 200 MHz from the tester, the reset pins bypass the synchronizers, and every clock
  gate is open.
* Clock gates (ICG cells behind a wrapper) cover the in-flight entries, the ITag entries and the wide pipeline
  registers. Their test enable is driven by ``test_mode``, so every gate stays open while the chains shift.

Translation pipeline
--------------------

An undelayed hit follows the stages below. Cycle 0 is the cycle of the ``treq`` transfer, and a register named in a
row is loaded at the end of that cycle.

=====  =========  ====================================================================================================
cycle  stage      work
=====  =========  ====================================================================================================
0      accept     request loaded into the ``treq`` port register
1      issue      request taken from the queue head (or past the queue when it is empty), context table and schedule
                  addressed by function and sequence number
2      hash       context and schedule data in, effective PASID, set and tag formed and loaded into the address
                  register of each way, in-flight entry allocated and compared with any invalidation in progress
3      address    in each way the bank that holds the set is enabled and captures the address
4      read       data of the four enabled banks through the 8:1 bank select of each way
5      compare    tag compare in the four ways, hit and way select
6      transport  way results carried along the band to the in-flight table
7      result     translation written into its entry, schedule action applied
8      build      completion formed with the invalidation clear applied, loaded into the output register or parked in
                  the hold buffer
9      out        ``tcpl_valid`` high
=====  =========  ====================================================================================================

The bound of 11 cycles holds for every undelayed completion of a request accepted while no other request waits,
with ``tcpl_ready`` high from the cycle before its acceptance to its transfer (*Interface of the ATS translation
agent*, section Pipeline and rates). The two spare cycles are kept for transport stages that the layout may need. Of the stages that
start at a macro, the read stage is the tightest. At the slow corner it has 851 - 25 = 826 ps, of which
the access takes 218 ps plus the 10% derate, about 240 ps, leaving about 586 ps for the bank select, at most one bank
height of wire and setup (estimate).

A lookup enables only the one bank per way that holds its set. The schedule match needs the effective PASID, so it is
evaluated from cycle 2 and its action is known by cycle 7.

The two searches over all 96 in-flight entries that close within one cycle are built in log depth: the lowest idle
entry at issue (a prefix OR of the idle flags in seven steps, and its index by an OR tree), and the next held
completion to read from the hold buffer (a tree of seven two-way steps). A ripple priority encoder over 96 flags is
a chain of about 24 AO331 and OA331 gates, 735 ps of logic at SS. As such a chain the base's search of idle entries
missed 851 ps by 46 ps at global route (run order-base-1), and the hold buffer's by 179 ps in the compact revision
after the clock tree (run order-compact-1).

Slots and rates
---------------

Hits fill every stage every cycle. Any other use of a stage takes an issue slot, a cycle in which the issue point
sends no request, so that every later stage is free in its turn. The users are an AXI4-Lite access to the context
table or the schedule, a fill that has waited 4 cycles, and a held completion that finds no free output cycle.

* Slots are made at the issue point, where requests leave the request queue. A slot is granted two cycles ahead.
  ``treq_ready`` is low in the cycle of the slot, and the request that would have issued in it waits one cycle: in
  the port register when the queue is empty, at the queue's head otherwise. Lowering ``treq_ready`` alone would make
  no empty slot while the queue holds requests.
* One slot is granted a cycle and never two cycles running: fills first, then schedule accesses, then context
  accesses, then releases. A fill asks for a slot at most once in 5 cycles and a configuration access at most once
  for each AXI4-Lite command, so releases, which can ask for as long as the output is stalled, take the slots that
  remain and shut out neither.
* A request that finds no free in-flight entry, or arrives while a completion is stalled by ``tcpl_ready``, waits in
  the queue. The queue takes up to 64 such requests for as long as the cause lasts, so a burst is absorbed while the
  in-flight table is full or the completion port is stalled. Once the cause is gone, ``treq_ready`` stays low until
  the queue is empty again. Without this drain, one stall under full-rate traffic would leave a backlog that never
  drains, and every later hit would go through the queue past 11 cycles.
* The pipeline itself never stalls. A completion that finds the output register busy is parked in the hold buffer
  (128 slots, more than E) and leaves as soon as the output is free.

A held completion uses free output cycles. The build stage leaves the output register free in every cycle in which it
carries no completion or one that is parked, and each delayed translation frees one such cycle itself. Held
completions that become ready in the same cycle (due, parked and past their release time, or freed by their race's
transfer) form a numbered group. The hold buffer is read one cycle ahead of a free cycle, the oldest group first and
the lowest entry first within a group. The head group and the one after it are kept as entry masks, and a group is
matched by its number only when it moves up to second place, so the choice stays a priority encoder behind flops.

Only a release that has found no free cycle within 2 cycles of its release time asks for a slot. The slot is granted
for issue cycle r + 4 (r being the release time), and ``tcpl_valid`` rises 8 cycles after that. Grants already made
to a fill and a configuration access can add two cycles, so a lone release is offered by cycle r + 14, within the 16
that the interface specification allows, and each fill or configuration access that asks while it waits goes first
and adds two more, as that bound counts. Requests go on while more releases wait than slots were granted in the last
8 cycles. A release into a free cycle that no slot made restarts the count only when no other release waits, so
releases that fall due together get slots two cycles apart even between sparse free cycles, and each held completion
ahead of another adds two cycles to its wait. With every
request held for D cycles, no release needs a slot, an entry is reused one cycle after it is freed, and the rate stays
at E/D (at most one a cycle). When every release took a slot, each delayed translation cost two issue cycles and the
rate could not pass one every two cycles.

A fill writes its bank in any cycle in which no lookup addresses that bank, and ``fill_ready`` is low while it waits.
For a fill transferred in cycle f, the waiting cycles are f + 1 to f + 4. It asks for a slot in cycle f + 5, which is
granted for issue cycle f + 7 and empties the address stage in cycle f + 9. A grant made earlier can push this by one
cycle, so the fill is written by cycle f + 10, within the 16 that the interface specification allows.

Invalidation
------------

The rules that the ports see (ITag states, marking, counting and retirement) are given in *Interface of the ATS
translation agent*, section Invalidation. The implementation in short:

* Invalidations come from INV_COMMAND through the 8-entry command queue, or from a race action ahead of it. A command
  written to a full queue is answered SLVERR.
* The PASID and range are registered and broadcast through one register copy per group of eight in-flight entries.
  Each entry registers its match bit. A translation allocated after the compare is compared on its way into its
  entry in cycle 2.
* Marks are set from the first cycle that ``ireq_valid`` presents the request, without waiting for ``ireq_ready``,
  which keeps that late input out of the mark logic.
* The build stage and the hold-buffer read carry their entry's match and mark bits and clear R, W and X before the
  output register. The output register never changes while it is offered. Instead ``ireq_valid`` is not raised while
  ``tcpl_valid`` offers a matching completion with R, W or X set. The entry lives until its ``tcpl`` transfer.
* Each ITag's retire term is a registered reduction over the E entries, and an ITag is freed only on a reduction
  sampled after its marks were set.

Floorplan
---------

Utilization is the standard-cell area, with taps, scan, clock and repair cells and without fill, over the placeable
core area, which is the core less the macros and their keep-outs. The target is 66% at about 1.6:1.

The first estimate, made before any synthesis, took 17,000 um2 of cells and gave a core of about 356 x 223 um. The
outline now comes from the measured area. The placed block at E = 96 has 14,433 um2 of cells with taps (run
place-e96), and a trial clock tree with hold repair at both corners added 14.8%, mostly hold buffers. We allow 15%.

.. code-block:: text

   macros      32 x 1,404.5 + 3 x 702.2 + 2 x 234.1 + 2 x 280.9 = 48,080 um2
   cells       14,433 x 1.15 = 16,600 um2
   placeable   16,600 / 0.66 = 25,152 um2
   keep-outs   16 bank channels 5,570, register file channels 337, side halos 454,
               edge halos 356, 18 channel mouths 658: 7,374 um2
   core        25,152 + 48,080 + 7,374 = 80,606 um2
   height      sqrt(80,606 / 1.6) = 224.45 um, snapped to 224.64 um (steps of 2.16 um, where rows and M4 tracks meet)
   width       358.992 um: a 41.472 um west strip, a 16.848 um table column and 8 bank pairs of 37.584 um
   core        358.992 x 224.640 um = 80,644 um2, 1.60:1; die 363.312 x 228.960 um

Each region has its own budget. The figures below are the floorplan step's, with the placed cells of run place-e96
and the same cells with the 15% allowance.

=============  ===============  ============  ======  ===========
region         placeable (um2)  placed (um2)  placed  with +15%
=============  ===============  ============  ======  ===========
band           17,628           9,859         55.9%   64.3%
west strip     7,432            4,482         60.3%   69.4%
channels       510              62            12.1%
core           25,060           14,403        57.5%   66.2%
=============  ===============  ============  ======  ===========

The band is 224.64 - 2 x 84 = 56.64 um high. The first floorplan put the three 256x64 tables at the band's west end,
which left a mouth of about 14 um between the west strip and the band. A global route of the placed block at E = 96
then overflowed by 2,660 tracks on 2,611 gcell edges, most on M6 at that mouth. With the tables at the west ends of
the bank rows, the same placement overflowed by 28 tracks on 28 edges, and wire length fell by 9.3%.

.. code-block:: text

          north: axi_ over the west strip, fill_ over the middle of the rows, clocks and resets
          0      41.5  58.3                                              359 um
      225 +-------+----+---------------------------------------------------+
          | AXI   |sch | north bank row, 8 facing pairs (FN, N)            |
          | slave |lo, | way 0        way 1        way 2        way 3      |
          | queue |hi  |                                                   |
      141 |       +----+---------------------------------------------------+
          | west  | band: bank select and tag compare under each way,      |
          | strip | in-flight table, ITag tracker, injection, completion   |
          | hold  | builder, fill register                                 |
       84 |       +----+---------------------------------------------------+
          | icpl  |ctx | south bank row, 8 facing pairs (FN, N)            |
          |       |    | way 0        way 1        way 2        way 3      |
        0 +-------+----+---------------------------------------------------+
            west, north to south: treq_, ireq_, tcpl_, icpl_
            east: scan_in, scan_out, scan_en, test_mode
            south: empty in the base, icpl_ at the west end after the ECO

* The banks stand in two rows along the north and south edges. Their pins are on the left edge, so they are placed in
  facing pairs (FN then N) with a channel of 4.144 um between the two, and the pairs abut back to back. Each way is a
  vertical slice of two pairs in each row, and its bank select and tag compare sit in the band under its banks, so the
  1,024 bits of a way travel at most one bank height. Only each way's 128-bit result and hit bit cross the band.
* The two schedule halves are stacked at the west end of the north row and the context table at the west end of the
  south row, all with their pins facing the west strip. The band is open to the strip over its whole height.
* The west strip holds the port registers of the four transaction-layer interfaces, the request queue and the hold
  buffer. The request queue's register files stand a channel from the schedule's pins, and the hold buffer's top is
  flush with the band's south edge, which leaves the south-west corner free for the ECO's pins. The ``icpl`` capture
  registers sit at the strip's south end, and the ``tcpl`` outputs come from flops beside their pins.
* Soft blockages over the channels keep the placer out of the channel mouths.
* Wires from the north pins to the band run over the north bank row on M5 to M7, since the macros block only M1 to M4.
  The fill pins are gathered over the middle of the rows, since every way takes every fill bit.

Pins are on M4 on the west and east edges and on M5 on the north and south edges.

=====  ===========================================================  =====  ===============
edge   pins                                                         count  mean pitch (um)
=====  ===========================================================  =====  ===============
west   ``treq_`` 130, ``tcpl_`` 130, ``ireq_`` 130, ``icpl_`` 66    456    0.49
north  ``axi_`` 114, clocks and resets 4, ``fill_`` 258             376    0.95
east   ``scan_in`` 32, ``scan_out`` 32, ``scan_en``, ``test_mode``  66     3.4
south  none (``icpl_`` 66 after the ECO)                            0
=====  ===========================================================  =====  ===============

Power grid
----------

* M1 and M2 rails follow the standard-cell rows and feed M5 straps (0.12 um wide, every 5.376 um per net).
* The M5 straps join M6 (0.288 um, 5.376 um), M7 (0.544 um, 21.504 um), M8 (1.6 um, 10.8 um) and M9 (1.6 um,
  10.8 um). The M9 straps are the block's supply pins.
* M5 straps over the macros pick up their M4 supply bars, every 4.32 um over the SRAMs and every 2.16 um over the
  register files.
* Vias between M6 and M7 and between M8 and M9 use the cut pitches that the ASAP7 rule deck needs.

The limit is a static drop of 3% per rail, 21 mV at the 0.7 V typical supply. The macros alone draw
32 x 2.0 + 7 x 1.0 = 71 mW. We sized each layer by J x (width collected) x (resistance per um) x (half the feeding
pitch) squared / 2 at 1.6 W/mm2 in the rows, which gives about 2.6 mV (0.4%). The flow's own grid analysis, fed over
all the M9 straps, gave 2.02% on VDD and 1.28% on VSS with 150 mW of cell power spread by area beside the macros'
71 mW, and 1.35% on VDD at 100 mW. The worst VDD spots are at the core's east and west edges, 16 to 20 um from the
nearest VDD M7 strap. These figures are estimates until the workload's power on the routed netlist is known.

Scan
----

* Full scan with K = 32 chains (parameter ``SCAN_CHAINS``), at most about 1,000 flops a chain. Chain 31 holds the
  ``cfg_clk`` registers and chains 0 to 30 the ``clk`` registers. Each chain stays in one clock domain, so no lockup
  latch is needed.
* Flops are swapped to scan flops after the floorplan and stitched by location after the first global placement.
* The four reset synchronizer flops are the only registers off the chains. The macros are not scanned.
* Shift runs at 200 MHz with 2.0 ns port budgets. A load of the longest chain takes about 5 us at 1,000 flops.
* A short simulation shifts a pattern through every chain.
* A capture simulation loads a random state into every chain, takes one capture edge with ``scan_en`` low and
  unloads it. The state unloaded must equal the next state of the synthesized netlist, given the same state, inputs
  and memory read data, with ``test_mode`` high, with both resets asserted, and in the ``func`` mode. It is a sample of
  the capture logic at one random state, not a fault coverage figure, and it runs without delays.

Sizing
------

We synthesized the whole RTL at E = 64 and at E = 96 and scaled by the cells per in-flight entry. We take the E in 16
to 96 whose count comes nearest 85,000 instances.

==================================================  ============  ==========================
figure                                              value         run
==================================================  ============  ==========================
instances at E = 64                                 54,214        synth-e64
instances at E = 96                                 70,050        synth-e96
cells per in-flight entry                           about 494     synth-e64 and synth-e96
E for 85,000 instances                              126           from the two runs
chosen E                                            96            top of the accepted range
instances placed at E = 96                          83,584        place-e96
standard-cell area with taps, placed at E = 96      14,433 um2    place-e96
==================================================  ============  ==========================

Reaching 85,000 synthesized instances would need E = 126, outside the accepted range of 16 to 96, so E is 96. The
run names are those of the run table. The areas rest on the memories' typical-only views and are estimates.

The block was planned at about 85,000 instances with E = 64. At E = 96 it synthesizes to 72,006 instances and has
101,051 once scan, the clock tree, repair and taps are in (run route-e96-d). The 85,000 is an estimate, and taking
E to the top of its range is how we meet it. The cell ceiling in the limits (170,000 synthesized cells) is a bound on
synthesis, set at twice the plan because synthesis settings alone move the count by half, and is not the size
target.

RTL freeze
----------

The RTL is frozen at commit 8775c3c. After it, the bench, coverage, mutants, both protocol models and a whole
sign-off run of the routed block called for no further RTL change; what remains open is in the layout. A later RTL
change needs a reason from a report, a review or a failing test, written in its commit.

One such change followed. The request queue was used as a two-entry buffer, because ``treq_ready`` admitted a request
only with an in-flight entry reserved for it, and a mutant on the queue's write enable survived every bench run. The
intake now admits requests into the queue while a cause of waiting lasts and the queue has room.

The outline follows from the routed standard-cell area of run route-e96-c, 15,900 um2 with taps and without fill.

.. code-block:: text

   placeable   15,900 / 0.66 = 24,091 um2
   core        24,091 + 48,080 (macros) + 7,374 (keep-outs) = 79,545 um2
   height      sqrt(79,545 / 1.6) = 222.97 um, snapped down to 222.48 um (103 steps of 2.16 um)
   width       79,545 / 222.48 = 357.54 um, rounded up to the 0.432 um grid: 357.696 um
               = 40.176 um west strip + 16.848 um table column + 8 x 37.584 um bank pairs
   outline     357.696 x 222.480 um core (1.61:1), band 54.48 um, placeable about 24,126 um2, 65.9%

The routed layouts before freeze used the first outline, 358.992 x 224.640 um, solved with a 15% allowance for repair
of which the block used 10.2%, and ran at 63.4% of the placeable area. The floorplan now builds the frozen outline.
Its first routed run (route-e96-d) has 16,006 um2 of cells on 23,971 um2 of placeable area, 66.8%, and routes with
no violation.

ECO readiness
-------------

After netlist freeze, one scripted ECO on the routed base database raises the ``tcpl_`` and ``icpl_`` budgets to 425 ps
and moves the ``icpl_`` pins to the west end of the south edge. The base is built for it:

* The ``icpl`` capture registers sit at the south end of the west strip, within reach of both the base pins and the
  ECO's pins.
* The ``tcpl`` outputs come from flops, with only the reset gate on ``tcpl_valid``.
* The base flow closes ``tcpl_*`` and ``icpl_*`` at 425 ps as a flow-only margin, while the signed-off base
  constraints carry 340 ps. The budget change alone then needs no repair.

In the base, the ``icpl_`` pins sit at the south end of the west edge. Going north from the south-west corner they run
from ``icpl_data[63]`` down to ``icpl_data[0]``, then ``icpl_valid`` and ``icpl_ready``. The ECO places them on the
south edge going east from the same corner, in the same order, 0.48 um apart (ten M5 tracks).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - position from the west end
     - pin
     - offset from the first pin (um)
   * - 1 to 64
     - ``icpl_data[63]`` down to ``icpl_data[0]``
     - 0 to 30.24
   * - 65
     - ``icpl_valid``
     - 30.72
   * - 66
     - ``icpl_ready``
     - 31.20

The order mirrors the base about the corner. Every bit stays about as far from the corner as before, so the new
routes to the capture registers, which the base placed beside the old pins, nest inside each other without crossing.
The plain order with ``icpl_valid`` and ``icpl_ready`` first would reverse the bits and cross every data route. The
first and last pins are 31.2 um apart, inside the 41.5 um width of the west strip.

Frozen in the ECO:

* The clock tree. No clock cell is added, removed, resized or moved, and no flop changes leaf. A short script compares
  the clock network with the base.
* The SRAMs and all other 832 pins.
* The base RTL and scripts, so that make still rebuilds the base database. Any RTL or test change is a patch applied
  to a copy.
* At most 4% of instances (about 3,400 at 85,000) are added or moved. Any new flop joins an existing leaf and scan
  chain.

The ECO netlist is proved equivalent to the frozen RTL and signed off again with its own configuration, which keeps
the same limits, lists what is frozen and carries the 425 ps budgets.

The 1.25 GHz grade
------------------

The grade re-implements the base revision at a ``clk`` period of 800 ps, on the same outline, pins, macros and
``INFLIGHT_ENTRIES`` = 96. ``cfg_clk`` stays ``clk`` divided by two (1,600 ps), and shift stays at 200 MHz. Every port
budget keeps its share of the period, and the memory power for the drop analysis scales with the clock.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - item
     - base
     - grade
   * - ``clk``, ``cfg_clk``
     - 851 ps, 1,702 ps
     - 800 ps, 1,600 ps
   * - ``treq_``, ``tcpl_``, ``ireq_``, ``icpl_`` and scan ports (40%)
     - 340 ps
     - 320 ps
   * - ``fill_`` (50%)
     - 425 ps
     - 400 ps
   * - ``axi_`` (50% of ``cfg_clk``)
     - 850 ps
     - 800 ps
   * - memory power for IR drop
     - 2.0 and 1.0 mW
     - 2.13 and 1.07 mW

What changed, and why:

* Hold repair. In the base, the repair padded ends that met hold narrowly as well as those under its 10 ps margin,
  which had been set for the fill and AXI4-Lite input holds. The grade pads only the ends under a 6 ps margin, and
  keeps 12 ps on those inputs alone.
* The completion budgets are closed at 320 ps with no flow margin. The late ECO is not applied to the grade.

The grade builds in ``build/ats_fast`` (``make fast``) from ``constraints/ats_fast_func.sdc``, ``flow/fast.tcl``
(settings read after ``flow/config.tcl``) and ``design_fast.json``, and is judged by ``signoff/ats_fast.toml``. The
base and the ECO keep their RTL, constraints and layouts.

The functional ECO
------------------

Release 1.2 adds INJECT_COUNT (0x034, see the interface specification, Injection count) to the late ECO's layout as
a functional ECO, the revision ``ats-eco2``. Nothing of the block is synthesized, floorplanned, placed or clocked
again. The RTL change is small:

* ``ats_inject`` carries one more bit down its action pipeline, set when the applying entry's action is 1 to 5. It
  follows the existing action bits through their clock gates, so it comes from the same reading of the entry and of
  ``inject_enable`` as the action.
* ``ats_complete`` raises ``inject_inc`` in cycle 7 when that bit is set and the context gave no UR.
* ``ats_config_regs`` registers ``inject_inc`` as it does the other counter increments, counts it in the build
  cycle into a 16-bit register, and decodes 0x034 into a 22nd select bit that joins the read data and the response.

That is 21 new registers. The patched RTL, synthesized with the base's settings, is the reference. The ECO takes
from it only what the routed netlist lacks. Every net of both netlists is simulated under the same 10,240 random
register and input states (in segments where one input in 2, 8 or 32 is set, or clear), and a net of the new
netlist with the values of a routed net is taken from the routed netlist, unless a new register reaches it (of
several routed nets with those values, the one fewest gates behind a register or port, so that new logic does not
hang on a late net that computes the same function). The
rest is copied gate by gate, and the gates that lost their loads go. The patched netlist must then give every
register its data under a fresh set of states before any edit reaches the database, and the equivalence proofs
follow on the routed result. The read data's 16 low bits and the response flag change their cones, since synthesis
regroups the read multiplexer around the new select. That costs 199 copied gates and 142 removed ones, far more
than the two gates a bit that a hand patch would take, but the whole patch stays within 0.3% of the instances.

Placement, clocks and scan:

* Each new cell is placed at the mean place of the cells it connects to, and legalization moves the new cells
  alone. The read-multiplexer gates land among the configuration registers in the west strip, which is full, so
  legalization moves them by up to 23.6 um.
* Each new register takes an existing leaf of its own clock (``clk``, or the gated clocks of two scheduler stages),
  the one whose nearest register is closest, least loaded among leaves within 5 um of that, and never past the
  block's largest leaf (36 sinks). No clock cell changes.
* Each new register joins the chain of the nearest ``clk`` register, after it, and takes that register's scan enable.
  Four of the count's 17 registers go to chain 27 and 13 to chain 28 with the new select and action registers, and
  the two scheduler registers go to chain 29.
* Repair may change only the nets whose pins the patch changed, the other nets of the cells on them, and those
  cells. Every other net and cell, every register and the clock network are held.

The revision builds in ``build/ats_eco2`` (``make eco2``) from ``build/ats_eco/6_final.odb``, which it only reads,
and is judged by ``signoff/ats_eco2.toml``: the late ECO's constraints and 425 ps budgets, the patched RTL and its
synthesis as references, the clock tree, ports, pins and outline frozen against the late ECO, and at most 1% of the
instances added or moved.

The low-power revision
----------------------

Release 1.3 adds ``ats-lp``: the base at the base's clock, constraints, interface, outline, pins and macro places,
with at most 225 mW on the workload at TT (7.5% under the base's 243.0 mW). What draws the base's power, from its
whole sign-off run (``runs/lp.rst`` gives the tables by kind and by unit):

* The 39 memories take 212.6 mW: 71.0 mW of the specification's fixed figures, which no change of the logic
  reduces, and 141.6 mW from their Liberty views, of which 135.9 mW is their 43 clock pins. A memory clock pin
  costs 3.16 mW at 1.175 GHz whether the memory is accessed or not, and the base clocks every memory on every
  edge, while on the workload the lookup banks are enabled on 10% of the cycles and the completion's hold
  register files on none.
* The logic, its clock network and its hold buffers take 30.4 mW: clock buffers 7.4 mW, registers 15.7 mW, hold
  buffers 0.8 mW, other logic 6.2 mW.

What changed:

* Each memory clock pin is behind a clock gate opened by the memory's own enable (``ce_in``, or ``wen_in`` and
  ``ren_in`` of a register file) or by ``test_mode`` (define ``ATS_MEMORY_CLOCK_GATES``). The memory models act on
  no edge with the enable low, so no read or write changes; each wrapper asserts that no edge reaches the memory
  without its enable or the test enable (review row 58). The clock tree step puts each gate where the base puts
  the memory's clock buffer, beside the nearest register leaf, and feeds it as that buffer is fed.
* Hold repair pads only the ends under the margin, as the 1.25 GHz grade's does.
* The fill and AXI4-Lite inputs take a 12 ps hold margin in the flow, as in the grade: with only the missed ends
  padded, sign-off read the fill inputs' hold at FF at +0.5 ps.

What it saved (whole sign-off run ``signoff-lp``, ``runs/lp.rst``): 127.2 mW on the workload at TT, 115.8 mW
(47.7%) under the base. The memories' Liberty power fell from 141.6 to 26.8 mW, the clock buffers from 7.4 to
6.5 mW (the memory clock buffers went) and the hold buffers from 0.84 to 0.67 mW (16,078 to 14,227); the gates
add 0.16 mW. The static drop fell from 2.42% to 1.18% on VDD. Setup is +37.6 ps at SS and hold +2.9 ps at FF.

The saving rests on the memories' views, which charge the same 1.345 pJ to a clock edge whether ``ce_in`` is high
or not. A compiled SRAM that holds its internal clock while disabled would draw much less on idle edges, so the
47.7% is an estimate for these views, and the saving would be smaller with such memories.

The compact revision
--------------------

Release 1.4 adds ``ats-compact``: the low-power revision's design (its RTL with both defines, the base's
interface, constraints and pins in the base's order on the base's edges) on a die of at most 78,000 um2, 5% under
the base's 82,105 um2, at 1.5 to 1.7 wide over high, with spare cells for metal-only changes. Its power bar is
130 mW at TT on the workload, the low-power revision's 127.2 mW within about 2%. ``runs/compact.rst`` gives the
area by kind and region of the low-power layout, the plan of savings and each attempt.

The outline comes from the low-power revision's routed layout (rebuilt from the released flow, run ``area-lp``):
15,904 um2 of cells and taps without fill, of which 1,105 um2 are 14,227 hold buffers, and 48,080 um2 of macros.

.. code-block:: text

   cells       15,904 + 162 of spare cells = 16,066, taken as 16,100 um2
   placeable   16,100 / 0.70 = 23,000 um2
   channels    pair pitch 2 x 16.720 + 2.6 snapped up to 0.432 um = 36.288 um, a channel of 2.848 um
   keep-outs   16 bank channels 3,828, register file channels 231, side halos 454, edge halos 345,
               18 channel mouths 557: 5,415 um2
   core        23,000 + 48,080 + 5,415 = 76,495 um2
   height      sqrt(76,495 / 1.6) = 218.65 um, snapped to 218.16 um (steps of 2.16 um)
   width       350.784 um: a 43.632 um west strip, a 16.848 um table column and 8 bank pairs of 36.288 um
   die         core + 0.864 um west and east + 1.08 um north and south = 352.512 x 220.320 um
               = 77,665 um2, 1.60:1

What each region holds is the base's (Floorplan, above): the north and south bank rows of 8 facing pairs with the
ways in vertical slices, the table column at the rows' west end, the band of 50.16 um between the rows with the
lookup's select and compare under each way, the in-flight table, the ITag tracker, injection and completion, and
the west strip with the transaction-layer port registers, the request queue and the hold buffer. What changed,
and why:

* Bank channels of 2.848 um in place of 4.144 um. A channel holds no rows, only the M4 stubs and first vias of the
  two facing banks' pins (269 each over 84 um of height), which climb to M5 and M6 at once; 2.848 um gives 59 M5
  tracks. The register files stand the same channel from the tables' pins.
* Die margins of 0.864 um west and east and 1.08 um north and south in place of 2.16 um. The margin holds only the
  pins, 0.24 um deep, since the block has no ring. The core's corner stays on the rows' 0.27 um grid, and the core's
  height on the 2.16 um steps; with the core's edge off the M4 track grid, the macros at the north and south edges
  stand up to one M4 track (0.048 um) inside it, so that their pins stay on the tracks.
* 70% utilization in place of 66%, with the global placement density at 0.74. The outline counts the low-power
  revision's hold buffers in full; the scan order by clock leaf (below) takes about half of them out, which leaves
  the routed utilization near 68%.
* Scan chains keep their flops, first and last flop, and are put in order of the clock leaves once the tree is
  built, since a link within one leaf needs no hold padding (``runs/compact.rst``).
* The buffers of the north ports over the north bank row stand in the band under their pins.

Spare cells
~~~~~~~~~~~

* 146 groups, spread on a square grid of about 12.1 um over the placeable rows of the band and the west strip,
  outside the halos and channel blockages. Each group is two INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO22x1,
  BUFx2 and SDFHx1, all LVT like the registers, beside one TIELOx1 that holds every input low: 1.108 um2 a group,
  161.8 um2 in all, 1.0% of the cell area. The library has no 2:1 multiplexer cell; the group's AO22 with its
  second inverter on the select is one.
* They are added after global placement, once the chains are stitched without them, and legalized with the rest.
  Names begin ``spare_g<group>_``; every cell but the flop is dont_touch, so that repair, resizing and buffer
  removal leave them. The flop is left free, since a dont_touch flop stops the clock tree builder; with its clock
  pin tied it is on no clock net and no chain, and nothing repairs it. ``doc/spare_cells.csv`` lists every spare
  cell and its place; ``make compact-spares`` writes it from the routed layout.
* A metal-only change may alter the wiring and vias from M1 up to M7 (signals keep to M2 to M7, M1 for pin
  access); the base layers, the cells and their places, and the M8 and M9 supply straps stay. A spare gate is
  used by cutting its input from the group's tie net and wiring it to the new driver, and its output to the
  new load.
* A spare flop is clocked by wiring its CLK pin to the nearest register leaf's clock net (the net of a leaf
  buffer, named ``clkbuf_leaf_*``), which keeps it within that leaf's skew; a change that adds a clock load
  must then be timed again at SS and FF. SDFH has no reset pin, so a register that needs one takes it through
  the group's gates ahead of D: the synchronized core reset, as the RTL's flops see it after their synchronizer,
  ANDed with the data by the NAND and an inverter. For scan, its SI is cut from the tie net and joined to the QN
  net of the chain flop before it, its QN to the next flop's SI, and its SE to the nearest scan_en buffer; the
  chain then holds one flop more, and its scan_out inverts once more, which the scan shift bench reads from the
  chain report.

Model checking
--------------

The ITag and marking rules were checked in two Murphi models before the in-flight table and the ITag tracker were
written (``make model``, about 7.5 minutes on 4 threads).

* The pipeline model follows the in-flight entries with their match and mark bits, the build stage, the hold buffer
  and its read stage, the output register, the compare register, the head of the command queue, the ITag states,
  counts and targets and the registered mark reduction, one clock at a time. It runs at 2 entries with 2 ITags
  (1,452,542 states) and at 3 entries with 1 ITag (774,223 states), since only three entries can park an undelayed
  completion behind another. It checks that an offered completion or Invalidate Request never changes, that no
  completion with R, W or X leaves after ``ireq_valid`` first rose for a translation in flight and in range then, that
  undelayed completions stay in order, that no ITag is freed while a translation holds its mark, and that every state
  drains within 16 cycles with the readies high.
* The message model follows the device, the agent and the host: requests and completions, Invalidate Requests and
  Completions with counts of 1 or 2, races, one fill, one core reset and one duplicate completion (4,140,116 states).
  It checks ITag ownership, that the device is never given a translation older than one it has invalidated, the order
  of commands, and that every state comes to rest.
* Left out: the lookup stages, the request queue, ``treq_ready``, issue slots and latency, UR, CA and strip, PASIDs and
  ranges (one page an invalidation), counts above 2, the AXI4-Lite side and the configuration reset. A third entry
  with two ITags passed ten million states without finishing, and rumur's own liveness check did not finish, so
  progress is checked by drain invariants. Each check was seen to fail on a deliberately broken copy
  (``make model-broken``, 24 copies).

What the models found, and what it changed:

* Invalidating before a waiting fill was written let a queued request read the old entry and return it after the
  invalidation. Commands now wait while a fill is held.
* After a core reset the ITags restart at 0, so an answer that the device still owes retires the new use. The
  interface specification now gives the host's rule.
* A completion already offered when its match shows leaves unchanged, and ``ireq_valid`` waits for it. The
  specification's wording now says so.
* "Count reached target" must mean equal or greater, with a target set only by a counted completion, or a duplicate
  leaves the ITag busy for ever. The RTL already did this, and the specification now says it.
* The device must not make ``ireq_ready`` wait for a translation completion, nor ``tcpl_ready`` for an Invalidate
  Request, or the agent and the device can deadlock.
