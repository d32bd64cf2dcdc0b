Interface of the ATS translation agent
======================================

The agent answers PCIe ATS Translation Requests from a hashed page table, issues Invalidate Requests under 32 ITags
and retires them against Invalidate Completions, and injects faults, delays and races from a schedule that the host
programs. This note gives what is seen at the ports and registers, fully enough to build a testbench and a reference
model from it. Cycle numbers count ``clk`` rising edges. Cycle 0 of a transfer is the cycle in which its valid and ready
are both high at the rising edge that ends it.

Ports
-----

Every data interface is valid/ready. A transfer takes place at a rising edge of its clock with valid and ready high.
Once a sender raises valid it keeps valid high and its data stable until the transfer (this holds for every output of
the agent, and the agent expects it of every input).

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 851 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, 1,702 ps, divided by two from the root of ``clk`` outside the block; it rises with every
       other rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low
   * - ``treq_valid``, ``treq_ready``, ``treq_data``
     - in, out, in
     - 128
     - ``clk``
     - Translation Request
   * - ``tcpl_valid``, ``tcpl_ready``, ``tcpl_data``
     - out, in, out
     - 128
     - ``clk``
     - Translation Completion
   * - ``ireq_valid``, ``ireq_ready``, ``ireq_data``
     - out, in, out
     - 128
     - ``clk``
     - Invalidate Request
   * - ``icpl_valid``, ``icpl_ready``, ``icpl_data``
     - in, out, in
     - 64
     - ``clk``
     - Invalidate Completion
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - in, out, in
     - 256
     - ``clk``
     - page-table fill from the host DMA
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - slave
     - 32 data, 16 address
     - ``cfg_clk``
     - AXI4-Lite configuration (no PROT signals)
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     -
     - scan chains; in functional operation ``scan_in`` is ignored and ``scan_out`` shows the last register of
       each chain, with no meaning

Reserved input bits are ignored. Reserved output bits are zero.

Translation Request
~~~~~~~~~~~~~~~~~~~

.. list-table:: ``treq_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag, returned in the completion
   * - 23:16
     - function number
   * - 43:24
     - PASID
   * - 44
     - PASID present
   * - 45
     - privileged mode requested
   * - 46
     - execute requested
   * - 47
     - no write (NW)
   * - 63:48
     - reserved
   * - 115:64
     - virtual page number (VPN), the untranslated address bits 63:12
   * - 127:116
     - reserved

Each accepted request takes the next sequence number, a count of accepted requests modulo 256 that starts at 0 after
a core reset. The sequence number selects the schedule entry that applies to the request and is returned in the
completion.

Translation Completion
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``tcpl_data``
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - tag of the request
   * - 23:16
     - function number of the request
   * - 43:24
     - effective PASID (the request's PASID if present, else the context's default PASID)
   * - 44
     - PASID present, as in the request
   * - 47:45
     - completion status: 000 success (SC), 001 Unsupported Request (UR), 100 Completer Abort (CA)
   * - 48
     - R, read permitted
   * - 49
     - W, write permitted
   * - 50
     - X, execute permitted
   * - 51
     - Priv, privileged access permitted
   * - 52
     - Global
   * - 53
     - N, no snoop
   * - 54
     - U, untranslated access only
   * - 55
     - hit: a page-table entry was found
   * - 63:56
     - sequence number of the request
   * - 111:64
     - physical page number (PPN), the translated address bits 59:12
   * - 127:112
     - reserved

Completions of requests without a scheduled delay leave in the order of their requests. A delayed completion leaves at
its release time, so completions can pass each other, and the tag identifies them.

Invalidate Request
~~~~~~~~~~~~~~~~~~

.. list-table:: ``ireq_data``
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - ITag
   * - 7:5
     - reserved
   * - 27:8
     - PASID
   * - 28
     - PASID valid; when low the invalidation applies to every PASID
   * - 34:29
     - order n: the range is 2\ :sup:`n` pages, aligned; 52 and above cover every page
   * - 63:35
     - reserved
   * - 115:64
     - base VPN, with its low n bits zero
   * - 127:116
     - reserved

Invalidate Completion
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: ``icpl_data``
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ITag vector: bit i is set for each ITag that the completion answers
   * - 34:32
     - completion count CC: the number of completions that the device sends for each ITag; 0 means 8
   * - 63:35
     - reserved

``icpl_ready`` is high in every cycle outside reset: the agent takes one completion a cycle.

Table fill
~~~~~~~~~~

.. list-table:: ``fill_data``
   :header-rows: 1

   * - bits
     - field
   * - 127:0
     - page-table entry, in the format below
   * - 138:128
     - set index, 0 to 2,047
   * - 140:139
     - way, 0 to 3
   * - 255:141
     - reserved

Page table
----------

The page table holds 4 ways of 2,048 sets, one 128-bit entry each. The host writes entries through the fill port and
computes their set with the hash below. The memories are not cleared by a reset, so the host writes every entry that it
expects to be valid.

.. list-table:: Page-table entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 1, 2, 3, 4
     - R, W, X, Priv
   * - 5
     - Global: the entry matches every PASID
   * - 6
     - N, no snoop
   * - 7
     - U, untranslated access only
   * - 27:8
     - PASID
   * - 79:28
     - VPN
   * - 127:80
     - PPN

The set of a request is ``VPN[10:0] ^ VPN[21:11] ^ VPN[32:22] ^ VPN[43:33] ^ {3'b0, VPN[51:44]} ^ seed``, where the seed
is bits 26:16 of the function's context entry. The same set is read in all four ways. An entry hits when it is valid,
its VPN equals the request's, and it is Global or its PASID equals the effective PASID. If several ways hit, the
lowest-numbered way is taken. Within a way, set bits 10:8 select the bank and bits 7:0 the row.

Context table
-------------

The context table holds one 64-bit entry for each of the 256 function numbers. An entry is valid once the host has
written it after the last core reset. A request whose function has no valid entry is answered UR. Such a function's
default PASID is zero, so that completion carries PASID zero when the request has no PASID.

.. list-table:: Context entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable; a request to a disabled function is answered UR
   * - 1
     - PASID allowed; a request with a PASID is answered UR when this is low
   * - 2
     - privileged allowed; Priv is granted only when this is high
   * - 3
     - execute allowed; X is granted only when this is high
   * - 15:4
     - reserved
   * - 26:16
     - hash seed
   * - 31:27
     - reserved
   * - 51:32
     - default PASID, used for the lookup when the request has no PASID
   * - 63:52
     - reserved

Translation
-----------

For an enabled function, the completion has status SC. On a hit it carries:

* R = entry R, and W = entry W and not NW;
* X = entry X and execute requested and execute allowed;
* Priv = entry Priv and privileged requested and privileged allowed;
* Global, N, U and PPN from the entry, and hit set.

On a miss every permission, Global, N, U, hit and PPN are zero, with status SC.

Then the request's schedule entry is applied (see Injection), and last the invalidation rule (see Invalidation), which
clears R, W and X.

Injection
---------

The schedule holds 256 entries of 128 bits, selected by the request's sequence number. An entry applies to a request
when CONTROL.inject_enable is set, the entry's enable bit is set and every match that it enables holds.

.. list-table:: Schedule entry
   :header-rows: 1

   * - bits
     - field
   * - 0
     - enable
   * - 3:1
     - action: 0 none, 1 fail with UR, 2 fail with CA, 3 hold, 4 strip, 5 race
   * - 7:4
     - strip mask: bit 4 clears R, 5 W, 6 X, 7 Priv
   * - 23:8
     - delay D in cycles, for hold and race
   * - 31:24
     - function to match
   * - 32
     - match the function
   * - 33
     - match the PASID (the effective PASID)
   * - 34
     - match the page (the VPN)
   * - 43:35
     - reserved
   * - 63:44
     - PASID to match
   * - 115:64
     - VPN to match
   * - 127:116
     - reserved

The actions:

* UR and CA: the completion has that status, and all its fields but tag, function, PASID, PASID present, status and
  sequence number are zero.
* Hold: the completion is held and leaves at its release time.
* Strip: the permissions named by the mask are cleared.
* Race: an invalidation of the request's page (the effective PASID with PASID valid set, order 0) is issued ahead of
  the completion, which is held like a hold. The race invalidation takes the next free ITag, ahead of the command
  queue, in the result stage of its translation (six cycles after the translation's issue, one cycle before its build
  stage), and keeps that ITag while it waits behind the invalidations allocated before it. The completion leaves only
  after that invalidation's ``ireq`` transfer, so the bounds below count from the later of its release time and that
  transfer. A race invalidation that finds no free ITag in that stage is dropped and counted in RACE_DROP_COUNT, and
  its completion is still held.

A UR from the context (a function without a valid entry, a disabled function, or a PASID not allowed) takes precedence
over every action.

A held completion is released D cycles after its request was accepted. It leaves no earlier than its release time and
no earlier than an undelayed completion would. It is ready to leave from the latest of its release time, the third
cycle after its build stage and, for a race, the third cycle after its invalidation's ``ireq`` transfer. Held
completions that wait for the output leave in the order in which they became ready, and the order among those ready
from the same cycle is free. A held completion whose release time is no later than the cycle after its build stage,
and which waits for no race transfer, goes to the output in its build stage when the output has room (the output
register free, or free behind the completion offered) and no undelayed completion waits, as an undelayed one does.
It leaves ahead of the waiting ones as soon as the completion ahead of it has left. While ``tcpl_ready`` is high a
held completion leaves at most 16 cycles after its release time, or after its build stage if that comes later, plus two cycles for each other held completion that leaves in between and for each
fill or configuration access that takes an issue slot in between, plus one cycle for each undelayed completion that
was accepted before its release time and leaves in between. Undelayed completions accepted after its release time do
not extend the bound. A request that waited in the request queue can reach its build stage after its release time. A held translation keeps its in-flight
entry until its completion leaves. With E in-flight entries and every request held for D cycles (D of 16 or more), the
rate is the lesser of E/D and one translation a cycle, within 5%.

Invalidation
------------

The host writes INV_ADDR_LO, INV_ADDR_HI and INV_CONTROL and then INV_COMMAND, which puts the invalidation into a
command queue of 8. A write to INV_COMMAND while the queue is full is answered SLVERR and dropped.

Each of the 32 ITags is free, allocated or issued:

#. The queue's head, or a race invalidation ahead of it, takes the next free ITag in turn, counting up from the
   last ITag allocated and wrapping. Its completion count is cleared. An ITag that is freed in a cycle can be
   allocated from the next cycle on.
#. The invalidation is compared with every translation in flight. Then ``ireq_valid`` presents it. From the first cycle
   that ``ireq_valid`` is high until the transfer, every translation in flight whose page lies in the range and whose
   effective PASID equals the invalidation's PASID (or any PASID, when PASID valid is low) is marked with the ITag.
   ``ireq_valid`` is not raised while ``tcpl_valid`` offers a completion of a matching translation with R, W or X set,
   so that an offered completion never changes.
#. At the ``ireq`` transfer the ITag becomes issued.
#. Each Invalidate Completion adds one to the count of every issued ITag set in its vector, and sets that ITag's
   target to its CC. A bit for an ITag that is not issued is dropped and counted in UNEXPECTED_COUNT. An ITag is
   issued for the completions transferred from the cycle after its ``ireq`` transfer on, so its bit in a completion
   transferred in the cycle of that transfer is unexpected.
#. An issued ITag is freed when at least one completion has been counted since its issue, its count is equal to or
   greater than its target, and no translation holds its mark. RETIRED_COUNT counts each freed ITag. A duplicate
   completion can take the count past the target, so the comparison is not one of equality. The ITag is freed in the
   first cycle k that comes at least one cycle after the transfer of the Invalidate Completion that meets its target,
   at least four cycles after its ``ireq`` transfer, and at least four cycles after the ``tcpl`` transfer of every
   translation that held its mark. ITAG_BUSY shows it free after the edge that ends cycle k + 1, and RETIRED_COUNT
   counts it after the edge that ends cycle k + 2.

A translation is in flight from the cycle after its issue (see Request admission), two cycles after acceptance when
no request waits, until its completion leaves. A marked translation, and every translation that matches the invalidation
between its compare and its ``ireq`` transfer, completes with R, W and X cleared. The rest of its completion is
unchanged. A completion that ``tcpl_valid`` already offers when its match shows is the exception: it leaves unchanged,
and ``ireq_valid`` is not raised until it has left. So no completion of a matching translation that was in flight when
``ireq_valid`` first rose leaves with R, W or X set after that cycle. Invalidations are presented one at a time, in
the order in which their ITags were allocated. The head of the command queue takes an ITag only when it can be
presented at once, while a race invalidation takes its ITag in its translation's result stage and waits with it (see
Injection). Two invalidations with overlapping ranges each mark the translations of their own range under their own
ITag.

A queued command is not allocated while a table fill is waiting to be written, so every fill accepted before the write
to INV_COMMAND is in the table before any translation is compared with the invalidation. The host writes INV_COMMAND
only after the fills that the invalidation covers have been accepted.

The device must accept an Invalidate Request without waiting for a Translation Completion, and must accept a
Translation Completion without waiting for an Invalidate Request, since ``ireq_valid`` can wait for an offered
completion and a race completion waits for its own invalidation.

After a core reset the ITags restart at 0, and a completion that the device still owes for an ITag issued before the
reset counts toward that ITag's next use. The host therefore writes no INV_COMMAND and leaves inject_enable clear after a
core reset until the device has answered every Invalidate Request taken before it (UNEXPECTED_COUNT shows those
answers), or until the device has been reset too.

A completion for an ITag that was freed and has been allocated again counts toward the new use once that use is issued.
ITags are allocated in turn to make this unlikely.

Pipeline and rates
------------------

An undelayed hit accepted into an idle pipeline raises ``tcpl_valid`` 9 cycles after its acceptance. The
requirement's bound is 11 cycles. It holds for every undelayed completion of a request accepted in a cycle that follows
one ending with W = 0 (see Request admission), with ``tcpl_ready`` high from the cycle before its acceptance to its
transfer. Requests accepted while others wait in the request queue are not covered.

* Hits sustain one translation a cycle: ``treq_ready`` stays high and every request is accepted, as long as
  ``tcpl_ready`` stays high and no extra use of a pipeline stage is pending.
* The pipeline never stalls. A completion that finds the output register busy is parked in the hold buffer and leaves
  as soon as the output is free. The hold buffer has 128 slots, more than the in-flight entries.
* An extra use of a stage (an AXI4-Lite access to the context table or the schedule, a waiting fill, or a held
  completion that finds no free output cycle) takes an empty issue slot. The slot is made where requests leave the
  request queue, by holding back the next request for one cycle, and ``treq_ready`` is low for that cycle.

A request takes the lowest-numbered idle in-flight entry, or, when none is idle, the entry returned in that cycle.

Request admission
~~~~~~~~~~~~~~~~~

A request issues when it leaves the port register or the request queue for its in-flight entry, at the earliest in
the cycle after its acceptance. A request that does not issue in that cycle enters the 64-deep request queue at its
end. The exception is a request held back by an issue slot while the queue is empty, which stays in the port register
and issues in the next cycle. Requests leave the queue in order. A request that enters the queue at the end of cycle c
issues in cycle c + 2 at the earliest.

For a cycle t we use:

* W(t), the number of requests in the request queue at the end of cycle t.
* U(t), the number of accepted requests that have not issued by the end of cycle t. It counts the queue, the request
  accepted in cycle t and a request held back by a slot.
* A cause of waiting in cycle t, which is either a stall (``tcpl_valid`` high and ``tcpl_ready`` low) or the lack of
  a free in-flight entry (each of the E entries holds a translation that issued before cycle t and whose completion
  had not left before cycle t).

``treq_ready`` is a register output, and outside reset its value in cycle t + 1 follows from cycle t:

* It is low in the cycle of an issue slot. Issue slots never fall in two consecutive cycles, so a request held back
  by a slot issues in the next cycle.
* It is low when U(t) is 64. U therefore never exceeds 64, and the queue never overflows.
* Otherwise, with W(t) = 0, it is high when cycle t has a stall, or when a request accepted in cycle t + 1 finds a
  free in-flight entry on its issue in cycle t + 2 and cycle t has no parked completion. The entry count takes in every
  request accepted before it and the completion offered in cycle t + 1, which leaves then unless ``tcpl_ready`` is
  low, when cycle t + 1 is a stall. For this rule a completion is parked in cycle t when it is undelayed, was built
  before cycle t and has not been offered by cycle t, or when it waits in cycle t behind the completion offered, held
  or not.
* Otherwise, with W(t) > 0, it is high when every cycle after the last one that ended with W = 0, up to and including
  cycle t, has a cause of waiting. Once a cycle without a cause has passed, ``treq_ready`` stays low until the cycle
  after the first one that ends with W = 0 again, so requests accepted after a stall meet the latency bound.

For example, with ``tcpl_ready`` low and a request offered in every cycle from idle, E + 64 requests are accepted in
consecutive cycles, E that take the in-flight entries and 64 that wait. ``treq_ready`` is low in the cycle after the
last of them. After ``tcpl_ready`` rises it stays low until the queue has drained and, by the rule for W = 0, until
no parked completion waits, about 64 + E cycles later.

With ``tcpl_ready`` high, an empty queue takes no request while the in-flight table is full, and while requests
wait, the first completion to leave ends the lack of a free entry. Requests therefore wait outside the block while
delayed translations fill the table, and the queue fills under a stall. A delay counts from acceptance, so a request
that waited in the queue would hold its entry for less than D cycles. With the queue filling under a full table, the
bench's rate with every request held rose to 150% to 223% of E/D for D of 1.5E to 4E (``+test=delay`` on that variant
of the intake, which was not kept).

Fill and lookup
~~~~~~~~~~~~~~~

A fill writes its bank in a cycle when no lookup reads that bank. ``fill_ready`` is low while an accepted fill waits to
be written. After a fill has waited 4 cycles, an issue slot is taken for it, so every fill is written at most 16 cycles
after its transfer. A lookup that reads the bank after the write sees the new entry, so a request sees every fill
transferred 16 or more cycles before its issue. For a fill of its set and way transferred later, the order of lookup
and fill is free.

Configuration registers
-----------------------

AXI4-Lite, 32-bit data, 16-bit byte address, word aligned. WSTRB selects the bytes written in a read-write register, and
any write to a command register acts on the whole register. An address not in the table, or with bits 1:0 not zero,
is answered SLVERR. A read of a write-only register returns zero with OKAY, and a write to a read-only register is
answered OKAY and changes nothing. Reserved bits, those outside the fields that the table gives (ID is one 32-bit
value), read as zero in every register, and writes to them are ignored. AWREADY and WREADY each fall after their own
handshake, and both rise again after the B handshake. ARREADY falls after its handshake and rises again after the R
handshake.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x41545301
     -
   * - 0x004
     - PARAMS
     - RO
     -
     - 7:0 in-flight entries E, 15:8 ITags (32), 23:16 command queue depth (8)
   * - 0x008
     - CONTROL
     - RW
     - 0
     - 0 inject_enable
   * - 0x00C
     - STATUS
     - RO
     -
     - 7:0 in-flight entries in use, 11:8 invalidations in the command queue, 16 request queue not empty (W > 0), 17 fill
       waiting
   * - 0x010
     - INV_ADDR_LO
     - RW
     - 0
     - 31:12 address bits 31:12; bits 11:0 read zero
   * - 0x014
     - INV_ADDR_HI
     - RW
     - 0
     - address bits 63:32
   * - 0x018
     - INV_CONTROL
     - RW
     - 0
     - 19:0 PASID, 20 PASID valid, 29:24 order
   * - 0x01C
     - INV_COMMAND
     - WO
     -
     - any write queues the invalidation formed from the three registers above
   * - 0x020
     - ITAG_BUSY
     - RO
     - 0
     - bit i set while ITag i is not free
   * - 0x024
     - UNEXPECTED_COUNT
     - RO
     - 0
     - 15:0 dropped Invalidate Completion bits, wrapping
   * - 0x028
     - RACE_DROP_COUNT
     - RO
     - 0
     - 15:0 dropped race invalidations, wrapping
   * - 0x02C
     - RETIRED_COUNT
     - RO
     - 0
     - 31:0 freed ITags, wrapping
   * - 0x030
     - SEQUENCE
     - RO
     - 0
     - 7:0 the sequence number of the next accepted request
   * - 0x040, 0x044
     - CTX_DATA_LO, CTX_DATA_HI
     - RW
     - 0
     - staging word of a context entry, bits 31:0 and 63:32
   * - 0x048
     - CTX_COMMAND
     - WO
     -
     - 7:0 function, 31 write (1) or read (0)
   * - 0x050 to 0x05C
     - SCH_DATA0 to SCH_DATA3
     - RW
     - 0
     - staging word of a schedule entry, bits 31:0 up to 127:96
   * - 0x060
     - SCH_COMMAND
     - WO
     -
     - 7:0 index, 31 write (1) or read (0)

A write to CTX_COMMAND or SCH_COMMAND writes the whole staging word into the entry, or reads the entry into the
staging word, and its write response is sent once that is done. The memories have no write mask, so a partial entry is
never written. The access takes an issue slot, so requests that reach the context stage after it see the new entry.
For requests already past that stage the order is free.

The slave takes one write and one read at a time. A write needs both its address and its data. The core takes a
command from the slave on the ``clk`` edge that follows a ``cfg_clk`` edge, once, and holds its reply until the next
``cfg_clk`` edge. A read returns the register's value as it stands after the edge on which the core takes the read.

Injection count
~~~~~~~~~~~~~~~

The injection-count revision (configuration ``ats-eco2``, release 1.2) adds one register. The base, the late ECO, the
1.25 GHz grade, the low-power and the compact revisions do not have it and answer an access to 0x034 with SLVERR, as
for any address not in the table.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x034
     - INJECT_COUNT
     - RO
     - 0
     - 15:0 translations whose completion was built with an action of the schedule in effect (UR, CA, hold, strip
       or race), wrapping; 31:16 read zero

* A translation counts once, in its build stage: the cycle in which its completion is formed, exactly seven cycles
  after its issue and so at least eight cycles after its acceptance. A completion that goes straight to the output is
  offered in the cycle after its build stage. Parking, the hold buffer, a release slot, a race's ``ireq`` transfer
  and the completion's departure add nothing. At most one translation counts in a cycle.
* It counts when its schedule entry applies (see Injection) with action 1 to 5 and its context gives no UR. The
  action and the count come from the same reading of the entry and of CONTROL.inject_enable, taken when the entry is
  read for that request, so a translation counts exactly when its completion took the action. Action 0 counts
  nothing, and the codes 6 and 7 act as 0 on the completion and count nothing.
* A context UR (a function without a valid entry, a disabled function, or a PASID not allowed) takes precedence, so
  that translation does not count, whatever its entry holds.
* A strip counts whatever its mask, an empty mask included. A race counts whether its invalidation was issued or
  dropped for want of a free ITag, since its completion is held in both cases. A hold counts whatever its delay.
* The count is the number of counted translations since the last core reset, modulo 65,536. A write to it is
  answered OKAY and changes nothing. An access to 0x034 takes no issue slot.
* A core reset clears it, whatever the configuration reset does. Completions still held at that time are lost with
  the rest of the core state, and the count does not take them again. A configuration reset does not change it: the core keeps counting, held completions leave, and a
  read after the configuration reset follows the rule below.
* A read returns the count as it stands after the ``clk`` edge on which the core takes the read command: every
  counted translation whose build stage ended at or before that edge, and none whose build stage ended after it. The
  order is fixed, not free. The reply is OKAY with the count, unless the core is in reset in the cycle after that edge,
  when it is SLVERR with zero.
* With no other configuration access waiting in the slave or the core, whatever the translation traffic, the core
  takes a read on the first ``clk`` edge after the ``cfg_clk`` edge that follows the read address handshake. That is
  three ``clk`` cycles after the handshake's edge, since ``cfg_clk`` rises with every other ``clk`` edge. An undelayed
  request that issues in the cycle after its acceptance is therefore counted by such a read exactly when it was
  accepted at least five ``clk`` cycles before the handshake's edge. A request that waited in the request queue or
  behind an issue slot issues later, and its build stage still comes before its completion is first offered.

Software tells this revision from the others by a read of 0x034, since ID and PARAMS are unchanged.

Nothing else changes in this revision: every other register, every port and every cycle at the ports stay as in the
late ECO (``ats-eco``), whose completion budgets and pin places it keeps, except that an access to 0x034 is answered
OKAY where the late ECO answers SLVERR.

Resets
------

Each reset is synchronized in its own domain by two flip-flops, on assertion as well as on release, so the logic
behind a reset enters and leaves it on clock edges. Ready and valid outputs are gated by the synchronized reset of their
domain.

* Core reset (``rst_n`` low): from the second ``clk`` edge after ``rst_n`` falls until the second edge after it rises,
  ``treq_ready``, ``icpl_ready``, ``fill_ready``, ``tcpl_valid`` and ``ireq_valid`` are low. In the first cycle after
  that window ``icpl_ready`` and ``fill_ready`` rise and ``treq_ready`` stays low, and from the second cycle
  ``treq_ready`` follows the admission rules. The reset clears every core register: in-flight translations, held
  completions, the request queue, the ITags, the command queue, the counters, CONTROL, the staging words and the valid
  bits of the context entries. The sequence number restarts at 0. The memories keep their contents but the context table
  must be written again. Transfers that completed before the core reset took effect are lost with the rest of the core
  state. A completion for an ITag issued before a core reset is unexpected unless that ITag has since been allocated and
  issued again, in which case it counts toward the new use. The cycle after the ``clk`` edge on which the core takes an
  AXI4-Lite command decides whether the command meets the reset. If the core is in reset in that cycle, the access is
  answered SLVERR (a read returns zero) and acts on nothing. Otherwise it acts and is answered as usual, even when its
  handshakes fell within the reset. The exception is a write to INV_COMMAND, CTX_COMMAND or SCH_COMMAND that finds the
  core in reset in a later cycle, up to the cycle that ends with its reply. It is answered SLVERR, and such a write to
  SCH_COMMAND may or may not have written its entry.
* Configuration reset (``cfg_rst_n`` low): from the second ``cfg_clk`` edge after it falls until the second after it
  rises, every AXI4-Lite ready and valid output is low, BVALID and RVALID included. It drops only the transaction in
  progress on the bus. A command that the core has already taken completes in the core, and its reply is lost. The core
  keeps running.

No port accepts a transfer while the logic behind it is in reset.

Scan and test
-------------

With ``test_mode`` and ``scan_en`` high, both clocks run at 200 MHz from the tester, the reset synchronizers are
bypassed by the reset pins, every clock gate is open, and the 32 chains shift from ``scan_in`` to ``scan_out``. Chain 31
holds the ``cfg_clk`` registers and chains 0 to 30 the ``clk`` registers.
