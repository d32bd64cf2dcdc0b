Design review of the ATS translation agent
==========================================

We checked the plan by reading it against the requirements and working concrete cases through it cycle by cycle,
recomputing its area, budgets and rates. Each row is a fault shown by such a case, with the fix that *Plan of the ATS
translation agent* now carries. Rows 1 to 10 come from the first reading, rows 11 to 16 from a second reading of the
fixed plan. Rows 17 to 21 are faults that the protocol models and the testbench found in the specification and the
RTL after that, with the same columns. Row 22 comes from the mutation check, rows 23 to 34 from a reading of the
request admission that row 22 changed, against the requirements, the plan and the interface specification, row
35 from a bench run of a variant of that admission, and row 36 from the base's sign-off timing read at the 1.25 GHz
grade's period. Rows 37 to 57 come from a reading of the injection-count revision's interface change (INJECT_COUNT)
given only the requirements, the plan and the interface specification, and asked to break the new register against
resets, wrapping, the context UR, dropped races, held completions and a read that meets an increment. Their tests
are phases of the revision's bench (``eco/eco2_bench.patch``) inside its twelve runs. Row 58 comes from the
low-power revision's memory clock gates, whose proof against the base's RTL the equivalence check cannot give.
Row 59 comes from bench cases of held completions released together and under output stalls, and row 60 from
bench cases of configuration commands under backpressure and of held completions among requests with gaps.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A hit for page P is in the build stage in the cycle that the Invalidate Request for P transfers. Its entry is
       marked, but the completion already loaded with R and W set leaves in the next cycle, and so does one read from
       the hold buffer.
     - high
     - The build stage and the hold-buffer read carry their entry's match and mark bits and clear R, W and X with the
       entry. Marks are set from the first cycle of ``ireq_valid``, and the entry lives until its ``tcpl`` transfer.
     - ``+test=invalidate`` (a matching invalidation in every cycle from allocation to transfer, ``tcpl_ready`` high
       and low), the pipeline model
   * - 2
     - The slave's command is high from ``cfg_clk`` edge 2k to 2k + 2, so the core samples it at ``clk`` edges 2k + 1
       and 2k + 2 and one INV_COMMAND write sends two Invalidate Requests. A reply held one ``clk`` cycle is gone
       before ``cfg_clk`` samples it.
     - high
     - The core takes a command only on the ``clk`` edge after a ``cfg_clk`` edge, found from a ``cfg_clk`` toggle
       flop, and holds replies until the next ``cfg_clk`` edge. A toggle handshake carrying the command was rejected,
       because a configuration reset alone can flip it and make a false command.
     - ``+test=config`` (requests and memory writes counted per write), ``+test=reset_cfg`` (writes around a
       configuration reset alone)
   * - 3
     - An allocated ITag still waiting on ``ireq_ready`` is freed by a late completion of its previous use. The
       registered mark reduction also reads zero in the cycle after marking, and after a core reset alone the
       completions for ITags issued before it count toward their next use.
     - high
     - ITags are free, allocated or issued, the count is cleared at allocation, and only issued ITags count (others go
       to UNEXPECTED_COUNT). An ITag is freed only on a reduction sampled after its marks were set. ITags are
       allocated in turn, and *Interface of the ATS translation agent*, section Resets, states what a completion from
       before a core reset can do.
     - ``+test=itag`` (duplicate, late and unexpected completions, reuse), ``+test=reset_core``, the message model
   * - 4
     - 66% of the core outside the macros gave 25,800 um2, but 8,064 um2 of it was bank channels that hold almost no
       logic, so the band and the west strip would have run at about 96%.
     - high
     - Utilization is taken over the placeable area, the core less the macros and keep-outs, and each region has its
       own budget. The first estimate is now a 356 x 223 um core.
     - the floorplan check in CI on every placement (utilization by region, keep-outs), the first placement's
       congestion map before the outline is fixed
   * - 5
     - Under back-to-back hits, a fill that stalls lookup issue for one cycle sends the next request through the queue,
       two cycles longer. The queue never drains, so every later hit takes 12 cycles or more, one more per fill.
     - high
     - A lookup enables only the one bank per way that holds its set. A fill writes when its bank is not read and
       otherwise waits with ``fill_ready`` low, so it never stalls a lookup (see row 13).
     - ``+test=workload`` with fills among sustained hits (``hit_latency_max_cycles`` at most 11,
       ``hit_throughput_pct`` 100), ``+test=fill``
   * - 6
     - R0 is held 20 cycles and R1 onward are back-to-back hits. R0's release falls in a cycle when a hit is in the
       build stage, so either R0 waits as long as the hits last, holding its entry and marks, or every later hit is a
       cycle late.
     - medium
     - A release takes a free output cycle, or else an issue slot that reaches the build stage when it is needed (see
       row 14).
     - ``+test=delay`` (delayed and undelayed hits mixed, each release time and the 11-cycle bound checked)
   * - 7
     - During sustained hits the single-port context table and schedule are read every cycle, so a write from the
       slave is lost or corrupts a lookup. A 32-bit write would also overwrite the rest of the entry, since the macros
       have no write mask.
     - medium
     - Slave data is collected in staging words and written as a whole entry by CTX_COMMAND or SCH_COMMAND in an
       issue slot. Reads of these memories take a slot too.
     - ``+test=config`` (entries programmed during sustained hits, the new action and the other words checked),
       ``+test=inject``
   * - 8
     - With all 32 ITags busy and the command queue full, the next INV_COMMAND write is answered OKAY and dropped, and
       the host waits for a retirement that never comes.
     - medium
     - A command written to a full queue is answered SLVERR, and STATUS shows how many commands are queued.
     - ``+test=itag`` (32 ITags outstanding and further commands)
   * - 9
     - ``rst_n`` falls 100 ps after edge N with ``treq_valid`` and ``treq_ready`` high. ``treq_ready`` is a flop with a
       synchronous reset and stays high to edge N + 1, so a transfer completes into logic in reset. ``ireq_valid``,
       BVALID and RVALID behave alike.
     - medium
     - Every ready and valid output is ANDed with the synchronized reset of its domain (see row 12).
     - ``+test=reset_core`` and ``+test=reset_cfg`` (each reset alone in mid-traffic at each phase of a handshake,
       and an access in the first cycle after it ends)
   * - 10
     - With registers loaded at the end of their cycle, address registers loaded in cycle 3 give bank data in cycle 5,
       not 4, so one of the two spare cycles was already spent.
     - medium
     - The address register of each way is loaded at the end of the hash cycle, and the banks capture the address at
       the end of cycle 3.
     - ``+test=workload`` (``hit_latency_max_cycles``)
   * - 11
     - While requests wait in the queue, holding ``treq_ready`` low for a cycle only stops an arrival and the queue
       head still issues. No empty slot reaches the pipeline, so a release or configuration access waits as long as
       the backlog lasts.
     - high
     - Slots are made where requests leave the request queue. The head is held back one cycle, and ``treq_ready`` is
       low in the acceptance cycle that would have fed the slot.
     - ``+test=backpressure`` (configuration accesses, fills and releases during a backlog), ``+test=random``
   * - 12
     - With the reset asserted asynchronously, ``rst_n`` falling just before a ``clk`` edge clears part of the core
       and drops ``treq_ready`` at an untimed point, so the sender and the core can disagree on whether that edge made
       a transfer.
     - medium
     - Both reset edges pass the two-flop synchronizer, and the port gating takes its clocked output, so every path
       from the reset is timed.
     - ``+test=reset_core`` and ``+test=reset_cfg`` (reset edges at several offsets in the cycle), sign-off timing
   * - 13
     - Lookups that address the same bank every cycle leave no cycle for a fill to it, so ``fill_ready`` stays low as
       long as they last and the host DMA stalls.
     - high
     - After 4 waiting cycles a fill takes an issue slot, so every fill is written within 16 cycles of its transfer.
     - ``+test=fill`` (back-to-back lookups to one bank with fills to it, write time and lookup order checked)
   * - 14
     - Every request is held D cycles and every release takes an issue slot, so each delayed translation uses two
       issue cycles. With E = 64 and D = 64 the rate is one every two cycles instead of one a cycle.
     - medium
     - Releases use free output cycles, including the one that each parked completion leaves, and take a slot only
       when none comes within 4 cycles. The rate is E/D within 5%.
     - ``+test=delay`` (rate measured against E/D with every request held)
   * - 15
     - A completion with R set is offered while ``tcpl_ready`` is low, and an invalidation of its page marks it.
       Clearing R in the output register changes ``tcpl_data`` while ``tcpl_valid`` is high.
     - high
     - R, W and X are cleared before the output register, and ``ireq_valid`` waits while an uncleared matching
       completion is offered.
     - ``+test=invalidate`` (matching invalidations while ``tcpl_ready`` is low, offered data checked stable),
       ``+test=random``, the pipeline model
   * - 16
     - One ``tcpl_ready`` stall leaves requests in the queue. Under continued full-rate arrivals the queue never
       drains, so every later hit goes through it and takes more than 11 cycles for as long as the traffic lasts.
     - high
     - ``treq_ready`` stays low from the stall until the queue is empty, so requests accepted after that meet the
       bound.
     - ``+test=backpressure`` (a stall followed by full-rate hits, latency and ``treq_ready`` checked)

   * - 17
     - A fill for page P waits for its bank under steady lookups, the host writes INV_COMMAND for P at once, and the
       Invalidate Request transfers before the fill is written. A request for P that was still in the queue then
       reads the old entry and returns it after the invalidation.
     - high
     - A queued command is not allocated while a fill is held, so every fill accepted before the command is in the
       table before any translation is compared with it.
     - the message model, ``+test=fill`` (INV_COMMAND written 1 to 8 cycles after a waiting fill)
   * - 18
     - ITag 0 is issued and the device owes its answer when a core reset alone clears the ITags. The next INV_COMMAND
       takes ITag 0 again, and the old answer retires the new use before the device has handled it.
     - medium
     - No fix in the agent, since the device is not reset with it. The interface specification gives the host's rule:
       no INV_COMMAND and no injection after a core reset until the device has answered what it owed.
     - the message model, ``+test=reset_core`` (the hazard, and the host's rule kept)
   * - 19
     - A race's held translation holds mark 0 and the device answers CC = 1 twice. With "count reached target" read
       as equality the count passes the target and the ITag is never freed.
     - medium
     - An ITag is freed when at least one completion has been counted since its issue and the count is equal to or
       greater than the target.
     - the message model, ``+test=itag`` (answers past the target, no answer for 50 cycles after a reuse)
   * - 20
     - A device that holds ``ireq_ready`` low until its translations complete deadlocks against ``ireq_valid``
       waiting for an offered completion, or against a race completion waiting for its invalidation.
     - medium
     - No fix in the agent. The interface specification requires the device to take each of the two without waiting
       for the other.
     - the pipeline model (drain invariant with both readies high)
   * - 21
     - A hit of P enters the second output register, behind a completion offered with ``tcpl_ready`` low, before its
       entry's match bit shows. It is not cleared there and leaves with R, W and X set once the first leaves, although
       it was in flight at the compare. ``ireq_valid`` waited for it, so nothing stale crossed the Invalidate Request.
     - medium
     - A completion waiting behind the offered one is not on the port yet, so its R, W and X are cleared as soon as its
       entry matches.
     - ``+test=invalidate`` (INV_COMMAND written from 8 cycles before to 14 cycles after an offered hit)

   * - 22
     - ``treq_ready`` admits a request only with an in-flight entry reserved for it, so the 64-deep request queue never
       holds more than two requests, and a mutant that never writes the queue survives every bench run. The queue
       cannot absorb a burst while the in-flight table is full or the completion port is stalled.
     - high
     - The queue takes requests while a cause of waiting lasts (a stall, or no free in-flight entry) and fewer than 64
       wait. Once the cause is gone, ``treq_ready`` stays low until the queue is empty (row 16). The latency bound is
       stated for the requests it covers.
     - ``+test=queue_fill``, ``+test=backpressure`` (64 queued), the queue write-enable mutant caught
   * - 23
     - The plan and the interface specification time an issue slot's ``treq_ready`` gap differently, and with two slots
       in consecutive cycles a request held back by the first would issue late and miss 11 cycles.
     - high
     - The arbiter never grants slots in consecutive cycles. The specification now says so, and that a request held
       back by a slot issues in the next cycle.
     - the latency check of every bench run
   * - 24
     - A request accepted in the cycle after a stall ends, while requests still wait and no entry is free, completes
       about 100 cycles later.
     - high
     - None to the rule. The queue must take requests while the in-flight table is full, and such a request is
       accepted while others wait, so the specification leaves it out of the bound's set in so many words.
     - ``+test=queue_fill`` (latency checked only for the covered set)
   * - 25
     - The plan still stated the old admission rule, which stops near E + 2 requests under a stall.
     - high
     - The plan now describes the queue's admission and the drain.
     - none needed (text)
   * - 26
     - The plan's latency condition (tcpl_ready high from acceptance) admits a request accepted in the cycle after a
       stall, which is ordered behind the stalled completions and takes 16 cycles at E = 16.
     - high
     - Both documents require ``tcpl_ready`` high from the cycle before acceptance.
     - the latency check of every bench run
   * - 27
     - "For a request that waited in the request queue the order of lookup and fill is free" lets a request that waited
       hundreds of cycles return an entry that a fill replaced long before its lookup.
     - high
     - A request sees every fill transferred 16 or more cycles before its issue, and only later fills may go either
       way.
     - the reference model's fill windows; no directed test of a long-queued request yet
   * - 28
     - "No parked completion waits" was not defined, so ``treq_ready`` and the E/D rate were open to two readings.
     - medium
     - A parked completion is an undelayed one that found the output register busy and has not left.
     - ``+test=delay`` (rates within 5% of E/D)
   * - 29
     - The rate E/D has no cap, so at E = 96 any D under 96 reads as more than one translation a cycle.
     - medium
     - The rate is the lesser of E/D and one a cycle.
     - ``+test=delay``
   * - 30
     - The admission example said ``treq_ready`` returns once the queue has drained, but the rule for an empty queue
       also waits for the parked completions, about 64 + E cycles after ``tcpl_ready`` rises.
     - medium
     - The example now gives both phases.
     - ``+test=queue_fill``
   * - 31
     - A one-cycle stall under full-rate hits closes the intake for about nine cycles until the parked completion
       leaves, so periodic short stalls halve the accepted rate.
     - medium
     - None. No rate is specified under back-pressure, and the drain keeps the bound for the requests after it.
     - none
   * - 32
     - The cycle in which a translation starts to be in flight read as two cycles after acceptance in one place and
       as its issue, one cycle after acceptance, in another.
     - medium
     - A translation is in flight from the cycle after its issue, two cycles after acceptance when no request waits.
     - ``+test=invalidate`` (INV_COMMAND swept across acceptance)
   * - 33
     - STATUS bit 16 did not say whether it counts the port register, and nothing reports the queue's fill level.
     - low
     - Bit 16 is W > 0. The fill level is not reported, since no requirement asks for it.
     - ``+test=config``
   * - 34
     - The protocol models leave out the request queue, yet requests can now wait through an invalidation's whole life.
     - low
     - None to the models. A queued request reaches the in-flight table like any other and is compared there, and the
       fill rule of row 27 covers what it reads.
     - none
   * - 35
     - Letting an empty queue take requests under a full table of delayed translations, with ``tcpl_ready`` high,
       keeps them inside the block while they wait. Their delay counts from acceptance, so each holds its entry for
       less than D cycles, and the held rate of ``+test=delay`` rose to 150% to 223% of E/D.
     - high
     - Not adopted: an empty queue takes no request while the table is full, and the queue fills under a stall. The
       interface specification says why.
     - ``+test=delay`` (rates within 5% of E/D), ``+test=backpressure`` (queue fill phases)
   * - 36
     - At 800 ps the free-entry search of the base cannot close. Its worst path runs from ``u_intake.busy_q[92]`` to
       ``u_intake.busy_q[7]`` through a priority encoder over 96 busy flags, about 24 AO331 and OA331 gates and
       735 ps of logic at SS, already in SLVT, and met 851 ps by 9.1 ps.
     - high (grade)
     - The lowest idle entry comes from a prefix OR in seven steps and an OR tree for its index. It is the same
       entry in the same cycle, so no cycle at the ports and no rule of the specification changes. First the
       grade's alone, this search is every configuration's since the base's ripple search missed 851 ps by
       46 ps once the completion builder grew (run ``order-base-1``).
     - an assertion in ``ats_intake`` that the entry found is idle and no lower entry is, in every cycle of every
       bench run; run ``signoff-fast`` (setup +40.4 ps at SS) and the whole sign-off runs of ``runs/order.rst``
   * - 37
     - A read can meet an increment only while translations flow, but the read edge was given only "with the slave
       and the core idle", so the fixed order did not cover the one case that matters.
     - high
     - "Idle" now means no other configuration access waiting in the slave or the core, whatever the translation
       traffic. A read that waits behind another access is taken later, and the same edge rule applies then.
     - ``+test=inject`` (25 reads with a build stage two edges before to two after the take edge, for actions 1 to
       5, each exact); ``+test=config`` (45 reads beside a configuration write: 17 with the write first, 16 on the
       same edge, 12 with the read first, each within the edges from three after the read address handshake to the
       read's data handshake; 9 of them in an idle pipeline, where exactly one value is right)
   * - 38
     - "As it stands at the edge" and "ended at or before that edge" differ by one cycle.
     - medium
     - The text says "after the edge" and gives the rule at the ports: an undelayed request is counted by such a read
       exactly when accepted at least five ``clk`` cycles before the read address handshake's edge.
     - ``+test=inject`` (the alignment reads at offsets 0 and +1 tell the two readings apart; a copy that counts one
       edge early or late fails)
   * - 39
     - When ARREADY is high was not given, so a bench could not place a read against one translation.
     - medium
     - ARREADY is high while no read is in progress, and AWREADY and WREADY while no write is, for every revision.
     - ``+test=inject`` (alignment reads)
   * - 40
     - The issue cycle of a request that waited in the queue is not given at the ports, so its build stage cannot be
       placed exactly.
     - low
     - No change to admission. The specification says its build stage still comes before its completion is first
       offered, which bounds the read's value.
     - ``+test=random`` seeds 1 and 2 and ``+test=config`` (reads under traffic against the model's range of 1 to 3)
   * - 41
     - The plan said a request accepted into an empty queue is never held back by a slot; the interface says it waits
       one cycle in the port register. The build stage, and with it the count, differ by one cycle.
     - medium
     - The plan's slot bullet now says what the interface and the RTL do. The fault was older than the revision.
     - ``+test=backpressure`` and ``+test=config`` (slot timing, unchanged)
   * - 42
     - A core reset that meets a read of 0x034 had no defined reply.
     - medium
     - The reply is OKAY with the count unless the core is in reset in the cycle after the take edge, when it is
       SLVERR with zero.
     - ``+test=reset_core`` (reads back to back from 8 cycles after ``rst_n`` falls: SLVERR with zero in reset, the
       first OKAY read returns 0; 9 reads with the reset taking effect from three edges before to three after the
       take edge, each OKAY with the count or SLVERR with zero as the rule gives)
   * - 43
     - The configuration-reset sentence left out counts made after the reset, and overlapping resets were left to the
       reader.
     - low
     - A configuration reset does not change the count, and a core reset clears it whatever the configuration reset
       does.
     - ``+test=reset_cfg`` (20 translations counted during a configuration reset, 60 read after it; configuration
       resets of 2 to 4 cycles during the wrap)
   * - 44
     - After a configuration reset during a configuration write, whether the write took effect decides later counts.
     - low
     - None. The Resets section already says a command that the core has taken completes; a host reads CONTROL back.
     - none
   * - 45
     - A function without a valid context entry was missing from the context UR in Injection and in the count.
     - medium
     - Both now list a function without a valid entry with a disabled function and a PASID not allowed.
     - ``+test=inject`` (count cases on a function never written, a disabled one and a PASID not allowed)
   * - 46
     - "Applies" and "with an action of the schedule in effect" could be read to count a context UR, or to leave out an
       empty strip.
     - medium
     - The rule is now "its entry applies with action 1 to 5 and its context gives no UR", and an empty strip counts.
     - ``+test=inject`` (count cases: strip with an empty mask on a hit and a miss, context UR against every action)
   * - 47
     - What codes 6 and 7 do to the completion was not given.
     - low
     - They act as 0 on the completion and count nothing.
     - ``+test=inject`` (count cases with codes 6 and 7, masks and delays set)
   * - 48
     - A schedule entry or ``inject_enable`` rewritten while a request is in flight could make the count follow other
       contents than the completion did.
     - medium
     - The action and the count come from the same reading of the entry and of ``inject_enable``, taken when the
       entry is read for that request.
     - ``+test=config`` and ``+test=random`` (schedule writes under traffic, reads against the model's range);
       ``+test=inject`` (``inject_enable`` low leaves the count unchanged)
   * - 49
     - How early a hold with a short delay leaves is not quantified.
     - low
     - None for the count, which counts every hold whatever its delay. The leaving time stays as Injection gives it.
     - ``+test=delay`` (every hold counted, 4,247), ``+test=inject`` (holds of 0, 3 and 25)
   * - 50
     - That a parked or held completion, a release slot, a race's ``ireq`` transfer or the departure add nothing was
       not said.
     - low
     - Said in one sentence.
     - ``+test=inject`` (a hold of 400 counted 40 cycles after acceptance, a race counted while its Invalidate
       Request waits on ``ireq_ready`` low, neither counted again when it leaves)
   * - 51
     - Whether an access to 0x034 takes an issue slot was not said.
     - low
     - It takes none.
     - ``+test=reset_cfg`` (the wrap's 65,676 requests are accepted in 65,676 consecutive cycles with 16 reads of
       0x034 among them)
   * - 52
     - Writes to read-only registers and unaligned addresses had no rule outside INJECT_COUNT.
     - low
     - The Configuration registers section now gives both for every register.
     - ``+test=config`` (writes to 0x034 and four writes to each of the nine other read-only registers, held at
       nonzero values, answered OKAY and changing nothing; 0x035 to 0x037 answered SLVERR); other unaligned
       addresses are not tested
   * - 53
     - The read edge is given for INJECT_COUNT only, not for SEQUENCE, STATUS and the other counters.
     - low
     - None. The other registers keep their rules of the late ECO, and the revision changes none of them.
     - none
   * - 54
     - That at most one translation counts a cycle, and that the count starts at the last core reset, was not said.
     - low
     - Both are said.
     - ``+test=reset_cfg`` (65,676 translations at one a cycle, the count wraps once and reads exactly 200)
   * - 55
     - Software cannot tell the revision apart, since ID is unchanged.
     - low
     - None to ID, which the late ECO's software reads. The specification says a read of 0x034 tells the revision.
     - ``+test=config`` (0x034 answers OKAY)
   * - 56
     - The plan had no section for the revision: which unit holds the counter, which database it starts from, and
       how the ECO's limits are met.
     - medium
     - The plan now has a section on the functional ECO.
     - run ``signoff-eco2`` (``frozen``, ``goals``, ``equiv``, ``rtl``)
   * - 57
     - "Every cycle at the ports stays as in the late ECO" contradicted the new answer at 0x034.
     - low
     - The sentence now names the exception.
     - ``+test=config``
   * - 58
     - The low-power revision gates each memory clock pin (``ATS_MEMORY_CLOCK_GATES``). A gate that dropped an edge
       on which the memory's enable is high would lose a read or a write; one that passed an idle edge would spend
       the power that it is for. The equivalence check proves the revision's netlists against the revision's own
       RTL only: against the base's RTL the memories are black boxes whose clock inputs differ by construction, so
       that proof was not run.
     - medium
     - Each gate's enable is the memory's own enable (``ce_in``, ``wen_in`` or ``ren_in``) or the test enable, and
       the memory models act on no edge with it low. Each memory wrapper asserts that no edge reaches the memory
       without its enable or the test enable; the assertion failed in every bench run on a copy with the enable
       tied high. A gate opened by ``ce_in && we_in``, which drops the reads, failed every bench run with model
       errors.
     - every bench run of the low-power revision (the wrappers' assertions); dropped edges by the bench's
       checks of every completion, not by an assertion of their own
   * - 59
     - Three holds of 30 released in consecutive cycles under a hit every cycle leave 12, 25 and 38 cycles after
       their releases, and with a third of the requests held and output stalls one held completion left 8,896
       cycles after its release while 67 in-flight entries held such completions. Due releases were served lowest
       entry first, and one slot request served them all, restarting at each release and pausing after each grant.
     - high
     - Held completions leave in the order in which they became ready (groups by the cycle, lowest entry within a
       group), and a waiting release asks for a slot of its own while more wait than slots were granted in the last
       8 cycles. The Injection bound now says which departures extend it. The plan's slot order is the arbiter's.
     - ``+test=delay`` (releases together, releases in the same cycle, releases under stalls) and the model's
       bound and order checks in every run; ``+test=backpressure`` (its first phase)
   * - 60
     - With five or more held completions waiting under a stalled output, the release request stayed up and won
       every slot ahead of schedule and context accesses, so a write to SCH_COMMAND or CTX_COMMAND, and a read
       behind it, was answered only after the traffic ended. Held completions that fell due together among
       requests with gaps left one per free output cycle, past the Injection bound, because each release into such
       a cycle restarted the starve count before it reached a slot request.
     - high
     - Schedule and context accesses rank above releases in the slot arbiter, whose order the plan gives. A
       release into a free cycle that no slot made keeps the starve count while other held completions wait.
     - ``+test=delay`` (commands under backpressure, releases among gaps every fourth and every third cycle) and
       the model's bound check in every run

The macro area, the pin counts per edge, the ``tcpl`` path at 425 ps, the hold buffer's size against E, the dropped
race invalidation and scan shift with synchronous resets were worked through the same way with no fault found. Every
bench run and both models named in the last column pass on the RTL of the commit that adds row 21, and every bench
run named in rows 22 to 35 passes on the RTL of commit 1733aba. Every bench run named in rows 37 to 57 passes on
the injection-count revision's patched RTL, bench and model in run ``signoff-eco2``, and with the bench's later
checks (rows 37, 42, 51 and 52) in run ``signoff-eco2-b``. Every bench run passes on the low-power revision's RTL
in run ``signoff-lp-bench`` (row 58). Every bench run named in row 59 passes on the RTL of commit 7f33b53 in the
whole sign-off runs of *Held completions in release order* (the run record), and every bench run named in row 60
on the RTL and bench of commit e8511f0 in the whole sign-off runs of *Issue slots for configuration commands and
waiting releases* (the run record).
