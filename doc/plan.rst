=====================================
Almandine-IOTLB Design Specification
=====================================

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU.
Two lookup ports translate I/O virtual addresses through four banks, each
with four IOTLB ways and two nested walk-cache ways held in
``fakeram_256x128`` macros. A sweep engine clears every entry that matches
one of up to ``SWEEP_SLOTS`` active invalidations, drops walker fills that
could bring a cleared translation back, and reports waits in order. A
register ring on its own clock carries configuration and event counters.

The block is built in ASAP7 at 1.2 GHz with 24 macros and about 80,000
cells. There is one level (``almandine_iotlb``), flat, so there is no
hierarchy to time across and we need no flat-timing script.

What is seen at the ports and registers, with every format and rule that a
testbench checks, is in the Interface Specification. What the chip must
provide is in the Integration Notes.


Units
=====

Every unit is one SystemVerilog module in ``rtl/``. SRAMs, clock gates and
synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 52 20

   * - unit
     - count
     - contents
     - placed in
   * - ``lookup_port``
     - 2
     - two-entry skid buffer with registered ready, hash and canonical
       check on the way in, port output register
     - skid buffer at the band centre, output register at the west end
   * - ``bank_arbiter``
     - 4
     - one grant a cycle, urgency counters, clear reservation, lk0/lk1
       fairness bit
     - band centre
   * - ``tlb_bank``
     - 4
     - bank-mouth register, six ways (``u_tlb_way0..3``, ``u_nwc_way0..1``)
       with their compares, matchers and flag and field registers, hit
       select, write control, LFSR, the bank's copy of the slot state and
       epoch
     - channel and channel mouth
   * - ``slot_matcher``
     - 205
     - one entry against one slot (8 slots x 6 ways x 4 banks, plus 8 for
       the fill check and 5 for the fill check against the lost record)
     - beside each macro pair, and in the fill port
   * - ``inval_queue``
     - 1
     - descriptor FIFO behind ``cmd_``
     - east end of the band
   * - ``sweep_ctrl``
     - 1
     - central slot table, lost record, cursors, epoch, activation and
       retire
     - band centre
   * - ``completion_port``
     - 1
     - FIFO of ``SWEEP_SLOTS`` tokens behind ``cpl_``
     - east end of the band
   * - ``fill_port``
     - 1
     - two-entry fill buffer, registered drop check, bank request
     - band centre
   * - ``event_counters``
     - 1
     - eight 32-bit counters and the core side of the crossing
     - band
   * - ``ring_node``, ``config_regs``
     - 1
     - frame handling, registers, ring side of the crossing
     - south end of the bank 1 channel
   * - wrappers
     -
     - ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     -

``SWEEP_SLOTS`` was planned at 6 and may be set from 2 to 8. The trial
synthesis gave 45,636 cells at 6 slots, against the estimate of about 80,000,
because a matcher costs about 130 cells inside a bank rather than the 260 that
the estimate allowed. Each slot adds about 3,700 cells, so we set
``SWEEP_SLOTS`` to 8, the value nearest the estimate (56,729 synthesized cells,
88,364 after scan, clock tree and repair).


Lookups
=======

A request on ``lk0_`` or ``lk1_`` is accepted into its port's two-entry skid
buffer. Both skid buffers and all four bank arbiters stand together at the
centre of the band. The bank, the TLB set, the walk-cache set and the
canonical check (Interface Specification, section Indexing) are computed from
the pins in the accepting cycle and stored with the request, so the arbiter
sees a decoded bank request straight from a register.

Only the head of a skid buffer asks for a bank. A port therefore has at most
one grant per cycle and is served in order. The ready of each port is
registered from the next occupancy. With two entries, a port keeps accepting
one request per cycle while its head is granted every cycle, and one lost
grant costs one accepting cycle.

Each bank grants one request per cycle. The requesters, their priorities,
the urgency rule, the clear reservation and the lk0/lk1 fairness bit are
given in Interface Specification, section Bank Arbitration, because they
decide what a testbench sees under conflict. We keep the grant loop (request,
grant, skid pop and the next registered ready) local to the band centre. With
the arbiters at the channel mouths, the return trip from the farthest mouth
would have added about 215 ps to a path that already used most of the cycle.
Only the winner's fields leave the centre, to the bank-mouth register.

The fairness bit matters for a port that streams into one bank. Without it,
a fixed order would give every grant to lk0, lk1's skid buffer would fill,
and ``lk1_req_ready`` would stay low, which also holds back lk1's requests to
idle banks.

A request that fails the canonical check is answered FAULT, but it still
passes through its bank's pipeline. Answering it at once would let it
overtake earlier requests of its port.


Pipeline
========

Edges are counted from the edge that accepts a lookup (e0). A lookup that
does not wait is granted in the cycle after e0.

.. list-table::
   :header-rows: 1
   :widths: 8 32 20 40

   * - edge
     - register
     - place
     - work in the cycle before
   * - e0
     - skid buffer entry
     - band centre
     - pins to the band centre, hash, canonical check
   * - e1
     - bank-mouth request register
     - channel mouth
     - grant, winner's fields to the mouth
   * - e2
     - SRAM input sample (address, ``ce``, ``we``, write data)
     - macro
     - up or down the channel, SRAM setup
   * - e3
     - per-way tag-hit and slot-match flags and response fields, with the
       bank's epoch copy, port, tag and fault bit
     - beside each macro pair
     - SRAM read, tag compare, six slot matchers on the macro's own read
       data
   * - e4
     - response register
     - channel mouth
     - usable flags, hit select down the channel
   * - e5
     - port output register
     - west end of the band
     - band crossing, merge of the four banks

A lookup that does not wait passes the five registers e1 to e5, one per
cycle, after its accepting edge, and the requester samples the port output
register at the next edge, e6. The latency is therefore six cycles, against
the bound of seven in Block Implementation Specification, section Function. Every request of a port takes the same number of cycles after its
grant, and a port has at most one grant per cycle, so a port's responses
come in order. Each cycle that a request waits in its skid buffer adds one
cycle to its latency.

We keep the spare cycle for the physical design. It is spent only on a
transport stage that placed timing shows is needed. The two candidates are
the lookup input path to the band centre, which has the least margin, and
the band crossing from e4 to e5, which has the longest wire (section Timing
Budget).

The macros' read data is not registered. It feeds the tag compare, the way's
field register and the six slot matchers directly, and the flags and fields
are registered together at e3. A single read-data register would be
overwritten by the next lookup to the bank before the first one's way
select, and the first lookup would return the second one's page.

The hit select is a chain down the channel. It starts at way 0, where a
usable way blocks every later one, and ends at way 3. Ways 0 and 1 therefore
form the upper TLB pair and ways 2 and 3 the pair next to the band, so the
chain runs once towards the mouth and never back. The walk-cache chain starts
at way 5, so stage 2 wins over stage 1, and it joins at the mouth with the
lowest priority. Only the 45 response bits and the status leave each pair.


Entries and Replacement
=======================

IOTLB and walk-cache ways hold the same 128-bit entry (Interface
Specification, section Entry Format), so one matcher design serves all six
ways. A superpage is stored as the 4 KB fragment that the missing request
touched, with its page size kept. Every lookup therefore probes exactly one
set, and the size is used only by the invalidation match.

Way 4 holds stage-1 walk-cache entries and way 5 stage-2 entries. Both are
indexed by a fold of the 2 MB region number and tagged with the region, so
an entry for one region is replicated in every bank that looked it up.

The four TLB ways are replaced by a 16-bit LFSR per bank. A fill that
duplicates a valid entry still writes, and on a multiple hit the lowest way
wins. We do not search for duplicates because the read before a fill would
cost a bank cycle for every fill.


Fills
=====

``fill_port`` holds up to two fills in a buffer with a registered ready,
like a lookup port, and computes the bank and sets on the way in. Only the
older fill asks for a bank. A granted fill enters the bank-mouth register and
the SRAM writes it one edge later.

The drop rule (Interface Specification, section Fill Drop) is evaluated
every cycle on the older fill and registered. The fill asks its bank only
when, in the cycle before, it was already the older fill, the rule did not
hold, no slot was activated and no lost descriptor was merged. It is
dropped in a cycle that follows one in which the rule held. Only an
activation or a merge can make the rule start to hold, because EP and the
lost record change only then. A retirement can only
move a match from clause 2 to clause 3 or end it, and a reuse moves a match
of clause 3 to clause 4 or 5. A
granted fill therefore never meets a rule that holds in its grant cycle, and
the bench asserts this. Registering the check keeps the matchers and the
32-bit epoch comparison off the grant path. In front of the grant they would
take about 870 ps against the 833 ps cycle by the estimate in section Timing
Budget.

Dropping is always safe, so the registered check may drop a fill for which
the rule has just stopped holding (Interface Specification, section Fill
Drop, gives the outcomes that a testbench accepts).


Invalidation
============

Queue and slots
---------------

Descriptors wait in ``inval_queue``. The ``SWEEP_SLOTS`` slots form a ring
in activation order, with ``head`` the oldest active slot and
``tail`` the next to allocate. A slot is free, active, or retained. A
retained slot has finished its sweep and keeps its descriptor and activation
epoch until it is reused.

In a cycle where the queue has a descriptor and fewer than ``SWEEP_SLOTS``
slots are active, the slot at ``tail`` is activated (at most one per cycle).
If it still held a retained descriptor, that descriptor is lost and is
merged into the lost record (Interface Specification, section Lost Record),
which ``sweep_ctrl`` holds beside the central table. The central table, the
record and the copies in the four banks are written at the same edge.

Cursors and clears
------------------

Each bank has a cursor that steps by one set (mod 256) on every sweep-read
grant in that bank. A slot's start set in bank b is cursor_b after the
activation cycle's own step. Bank b asks for a sweep read while some active
slot has not yet had its last read in that bank.

A granted sweep read carries the active mask of its grant cycle, taken
before any activation in the same cycle. It reads all six ways of the
cursor's set. At e3, each way whose valid entry matches an active slot of
the bank's copy is marked in the clear mask. The following table gives one
set's timeline, with edge n ending cycle n.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle or edge
     - event
   * - cycle t
     - sweep read granted, cursor steps
   * - edge t
     - read at the bank mouth (e1)
   * - edge t+1
     - SRAM read
   * - edge t+2
     - flags registered (e3), clear mask known
   * - cycle t+3
     - reserved, nothing is granted, and the bank puts its own clear in
   * - edge t+3
     - clear at the bank mouth (the reserved cycle is used whether or not a
       way matched)
   * - edge t+4
     - SRAM writes 0 into the ways of the clear mask (``ce`` only on those)
   * - edge t+6
     - ``done`` set for the slots whose last read this was

A lookup granted in cycle t+1 or t+2 reads the set before the clear, but it
is registered at e3 by edge t+4, while the slot is still active, so its slot
check hides the entry. Setting ``done`` three edges after the clear keeps the
slot active until every lookup that read the old data has passed e3.

A fill granted in cycle t+1 or t+2 can replace a way that the read found
matching. That way is left out of the clear. The new entry passed the fill
check against the slots active before it was granted, and a slot activated
since then reads the set again in its own pass.

Pass, retire and completion
---------------------------

A slot has seen a full pass in bank b when the read of set (start_b - 1)
carried it in its mask and that read's ``done`` is set. The head slot
retires in a cycle where it has seen a full pass in all four banks and, for
a descriptor with the wait flag, ``completion_port`` has room (Interface
Specification, section Queue, Slots and Completions). Retiring clears the
slot's active bit in the table and in the bank copies at one edge, advances
``head``, and pushes the wait's token. Because only the head retires, waits
complete in activation order, which is the order of acceptance, and a wait's
completion also covers every earlier descriptor.

A completion FIFO without room holds a wait at the head active, so later
slots cannot retire either. Once all slots are active, the queue fills and
``cmd_ready`` falls. Nothing is lost, and the block resumes when
``cpl_ready`` returns.

Sweep bound
-----------

An idle sweep alternates three reads and three reserved clear cycles, so
every set costs two cycles whether or not it holds a match. The table
counts an idle full-cache sweep from the edge that accepts a full-range,
global, wait descriptor to the edge of its completion, with ``cpl_ready``
high.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycles
   * - activation (cycle 1), in the table and bank copies at edge 1
     - 1
   * - first sweep read granted (cycle 2)
     - 1
   * - 255 further reads in groups of three with three reserved cycles
       between groups (last read in cycle 512)
     - 510
   * - clear of the last set at the bank mouth (edge 515)
     - 3
   * - ``done`` (edge 518)
     - 3
   * - retire and token push (edge 519)
     - 1
   * - completion transfer (edge 520)
     - 1
   * - total
     - 520

This is 512 cycles of reads and clears plus 8 cycles of queue, activation,
pipeline, retire and completion, against the 600-cycle bound of Block
Implementation Specification, section Function. The bench figure
``sweep_cycles`` measures it (to be measured). With lookups on every
cycle, a set costs more, up to the sweep's service bound in Interface
Specification, section Bank Arbitration, and the requirements set no bound
for that case.


Epoch and Fill Drop
===================

The epoch EP is a 32-bit counter, 0 after ``rst_n``, incremented by every
activation. The new slot's activation epoch A is the incremented value.
Each bank keeps a copy of EP, written at the same edge as its slot copy. A
lookup registers that copy at e3 together with its slot-match flags and
returns it on ``rsp_epoch``. The walker returns it with the fill on
``wf_epoch``.

The copy keeps the returned epoch consistent with the slot check. With the
central EP, a lookup checked against the bank's old slot copy could return
an epoch that already counted a slot activated a cycle later, and its fill
would then be kept after that slot's wait had completed.

The fill-drop rule has five clauses. Their reasons are these:

- Clause 1 (E after EP) drops a fill that carries an epoch from before a
  core reset. It is defence in depth only, because it catches only epochs
  less than 2^31 ahead of the restarted counter. The real protection is the
  integration rule that requesters discard misses held across ``rst_n``.
- Clause 2 (matches an active slot) covers a walk that may have read a table
  while the slot's sweep was still running.
- Clause 3 (matches a retained slot activated after E) covers a walk that
  started before an activation whose sweep has since retired.
- Clause 4 (matches an entry of the lost record activated after E) covers
  retired descriptors that are no longer retained. The record keeps one
  entry per domain, and merges a domain's descriptors into the smallest
  aligned range that covers them.
- Clause 5 (the record's floor after E) covers an entry that was given up
  when a fifth domain lost a descriptor. It is the only clause that drops
  fills of every domain.

Apart from the two exceptions below, a fill is not dropped for an
activation that it does not match. Dropping every fill on any activation
would drop nearly all fills of one domain while another domain unmaps
often. The record bounds the exceptions. A merged entry may drop a fill of
its own domain that none of the merged descriptors matches, and the floor
drops fills of every domain, but only after descriptors of five domains
have been lost since the fill's miss.

The record's four entries hold 121 bits each. A lost descriptor waits a
cycle in the record's input register, which the fill check matches like an
entry, and is merged at the next edge from registers alone (the input
register, the entries and the order of their writes). Merged in the
activation cycle, behind the tail slot's select, the path does not fit the
833 ps cycle. Since the merge can widen an entry or
set the floor, the fill port does not ask in the cycle after a merge, as
after an activation.

Entries and the floor are cleared 2^31 activations after their epoch,
because the modular order would otherwise read an old epoch as a recent
one and drop every matching fill for the next 2^31 activations. No fill
can be that old, because every walk completes within 2^31 activations.

"After" is the sign of the 32-bit modular difference. At one invalidation
per microsecond the epoch wraps in about 72 minutes, and a plain magnitude
comparison would keep a stale fill that left just before the wrap. The
modular comparison is correct as long as a walk ends within half the epoch
range, which the chip must guarantee.

The chip's obligations behind clause 1 and the modular comparison are in
Integration Notes, section Requirements on the Chip.


Register Ring and Crossings
===========================

The ring node, the configuration registers and the ring side of the crossing
run on ``ring_clk``. The node takes two-word frames on ``ring_in_`` and
passes them on ``ring_out_``, one frame held at a time, so frames leave in
the order they arrive. A frame addressed to this node is replaced by its
response. Formats and registers are in Interface Specification, section
Register Ring.

Counters live in the core domain. A counter read and a counter clear cross
by a four-phase level handshake:

1. The ring side raises ``req`` with the operation and counter index held
   stable.
2. The core side sees ``req`` through ``sync_2ff``, acts once (snapshots the
   counter, or clears all counters), and raises ``ack`` with the snapshot
   held.
3. The ring side sees ``ack`` through ``sync_2ff``, takes the snapshot,
   answers the frame and drops ``req``.
4. The core side drops ``ack`` when it sees ``req`` low. The ring side
   starts a new request only when its synchronized ``ack`` is low.

While a counter access waits, ``ring_in_ready`` is low. If the ring side sees
``core_in_reset`` (the core's synchronized reset through ``sync_2ff``) while
waiting, it drops ``req`` and answers RESP_ERR at once. ``count_enable``
crosses as a level through ``sync_2ff``.

The signals that cross are ``req``, ``clear``, ``index[2:0]`` and
``count_enable`` from ring to core, and ``ack``, ``snapshot[31:0]`` and
``core_in_reset`` from core to ring. Data held stable across the handshake
(operation, index, snapshot) is bounded by a maximum delay of one core
period with clock latency ignored, and has no hold check. The bound is
shorter than the two-stage synchronization of the control bit that
qualifies it, so the data has settled when it is sampled.


Resets
======

Each domain has a ``reset_sync`` of two flops. It asserts asynchronously and
releases through two stages of its own clock. All other logic resets
synchronously from its output, active high inside. Every ready and valid
output of a domain is gated by that synchronized reset, so it falls with the
reset input, and no port completes a transfer while the logic behind it is
in reset. Values at the ports are in Interface Specification, section Resets
at the Ports.

Core reset alone
----------------

``rst_n`` clears every core-domain register: queue, slots, central table,
bank copies, EP, the lost record, cursors, arbiters, pipelines, skid buffers,
the fill register, the completion FIFO, LFSRs, counters and the core side of
the crossing. After release, the block writes every entry invalid. All
banks write all six ways of set k at once, for k from 0 to 255, which takes
256 cycles. ``lk0_req_ready``, ``lk1_req_ready``, ``wf_ready`` and
``cmd_ready`` stay low until that ends, and rise together at most 260 clk
cycles after ``rst_n`` rises (two synchronizer edges, 256 init cycles, the
registered ready and one edge of phase). The ring domain keeps running, shows
``core_in_reset`` in STATUS, and answers counter accesses with RESP_ERR.

``rst_n`` must stay low for at least 16 ns with both clocks running. The
ring side must see the core in reset and drop a pending ``req`` before the
core leaves reset, so that the core never acts on a stale request. The
core's synchronized reset rises with ``rst_n``. The ring's synchronizer takes
it at the next ``ring_clk`` edge (up to 4 ns) and passes it on at the one
after (8 ns). The ring logic drops ``req`` at the following edge (12 ns). One
more ring period covers a first stage that resolves late, which gives 16 ns,
or four ``ring_clk`` cycles and about 20 ``clk`` cycles. The core's own
synchronous reset needs only two ``clk`` edges of that time.

Ring reset alone
----------------

``ring_rst_n`` clears the ring node and any frame it holds, the
configuration registers (to their reset values), and the ring side of the
crossing. The core keeps translating, sweeping and counting. If
``count_enable`` had been cleared, it returns to 1 through the synchronizer.
A frame held by the node when the reset arrives is lost without a response.

``ring_rst_n`` must also stay low for at least 16 ns with both clocks
running. The ring side's ``req`` resets at the first ``ring_clk`` edge (up to
4 ns). The core sees it low within three ``clk`` cycles and drops ``ack``
(6.5 ns in all), before the ring's ``ack`` synchronizer, held in reset
meanwhile, samples it after release. We use the same 16 ns for both resets
so that the chip has one rule.

Both resets
-----------

The two resets may be asserted and released in any order and may overlap.
Each keeps its own minimum length. When both are low, both sides of the
crossing are reset and the handshake restarts from idle. The first access
after the later of the two releases is handled normally.


Scan Shift
==========

With ``scan_en`` high, the SRAM wrapper forces ``ce`` and ``we`` low, so a
shift never writes a macro, and every clock gate is opened through its test
enable. Both clocks run at the ``scan_shift`` period (section Clocking).

There are four chains. ``scan_in[0]`` to ``scan_in[2]`` feed the core domain
and ``scan_in[3]`` the ring domain. The chains are stitched by location after
the first global placement, the core chains balanced, and no chain ends on
the first stage of a synchronizer. ``scan_out`` is tied to 0 in the RTL and
is driven by the stitched chains in the netlist. ``scan_en`` has its own
buffer tree.

Once the clock tree is built, each domain's chains are stitched again in
leaf order: flops are sorted by the place of the buffer or gate that drives
their clock pin, in a snake, and in a snake within each leaf, then cut into
chains of the same lengths as before. No chain then ends on a flop whose D
cone reaches a register of the other clock within eight cells, the reset
synchronizers included, and only the part of the path to ``scan_out`` that
feeds nothing else moves to the new last flop. Stitched by location alone, about half
the shift paths ran between two leaves and saw the skew of two branches, and
hold repair padded them. On the layout with spare cells the shift mode took
4,182 hold buffers in the tree stage; in leaf order it took 2, and the hold
buffers of the whole layout fell from 8.80% to 3.21% of cell area (run
record Spare cells and revision B1).

Every flop becomes a scan flop except these four:

- the two flops of the core domain's ``reset_sync``,
- the two flops of the ring domain's ``reset_sync``.

They must assert asynchronously, and ASAP7 has no scan flop with an
asynchronous reset. Every other flop resets synchronously, so it maps onto
the kit's scan flop.


Clock Gating
============

Register groups with a common enable sit behind ``clock_gate``, a wrapper of
``ICGx1_ASAP7_75t_R`` (pins CLK, ENA, SE, GCLK). Each gate's enable is the
group's enable or the synchronized reset, so a synchronous reset reaches the
gated flops even when the group is idle. Without it, slot valid bits behind
a closed gate would survive a core reset, and a discarded wait would send a
completion. The test enable of every gate is ``scan_en``. Valid and active
bits stay outside the gated groups, because they must fall in cycles in which
nothing new is written.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - group
     - enable (each or the synchronized reset)
     - gates
   * - per-way flag and field registers (e3)
     - a read in flight in that bank
     - 24
   * - response registers (e4 and e5)
     - response valid
     - 6
   * - queue entries
     - write of that entry
     - 12
   * - slot descriptors and epochs, central and bank copies
     - activation of that slot
     - 30
   * - counters
     - increment or clear
     - 8

For local simulation, a behavioural model of the ICG cell is kept in
``tb/cells/``. Sign-off brings its own kit models.


Sizes
=====

The tables below are the estimates made before synthesis, for 6 slots. The
synthesized design at 8 slots is the one we build, and its figures are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - source
   * - cells after synthesis
     - 56,729
     - synthesis of the frozen RTL
   * - registers
     - 11,399
     - synthesis
   * - clock gates
     - 96
     - synthesis
   * - standard-cell area after synthesis
     - 7,516 um2
     - synthesis (41,224 um2 with the SRAMs)
   * - cells after scan, clock tree and repair
     - about 88,400
     - layout flow, run 09 and the sign-off layout

Scan adds no cells, since every flop is swapped for its scan twin in place,
but it grows the flops' area. The clock tree, the port buffers and the setup
and hold repairs add the other 31,700 cells, of which about 7,000 are hold
buffers.

Cells and flops
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - unit
     - flops
     - cells
     - main contents
   * - ``slot_matcher`` (200)
     - 0
     - 37,000
     - about 245 cells each
   * - ``tlb_bank`` (4) without matchers
     - 5,240
     - 22,800
     - 1,310 flops each (below)
   * - ``inval_queue``
     - 1,465
     - 3,400
     - 12 x 121 stored bits
   * - ``sweep_ctrl``
     - 1,324
     - 3,800
     - 6 slots of 195 bits, cursors, EP
   * - ``lookup_port`` (2)
     - 618
     - 2,800
     - skid buffers of 2 x 108 bits, output registers of 89 bits
   * - ``bank_arbiter`` (4) with request muxes
     - 32
     - 2,800
     -
   * - ``fill_port`` without matchers
     - 364
     - 1,900
     - two fills of 176 bits, epoch comparisons
   * - ``event_counters``
     - 296
     - 1,300
     -
   * - ``completion_port``
     - 201
     - 500
     -
   * - ``ring_node``, ``config_regs``, crossing
     - 176
     - 800
     -
   * - reset, clock gates, buffers
     - 4
     - 2,900
     -
   * - total
     - 9,720
     - 80,000
     -

The 1,310 flops of a bank are the bank-mouth register (164), the e2
register (109), the six ways' flag and field registers (6 x 47 = 282) with
the fields that travel beside them (54), the response register (90), the
slot copy (6 x 89 + 32 = 566), the clear control (20), and the LFSR and init
counter (25).

Each slot adds 25 matchers and about 550 flops of state, about 6,750 cells
in all. The block is therefore about 53,000 cells at 2 slots and 93,500 at
8, all within the capacity of one flat level given in Block Implementation
Specification, section Verification and sign-off.

Area
----

A scan flop (``SDFHx1``, 1.35 x 0.27 um) is 0.3645 um2, so the flops take
about 3,540 um2. The other 70,300 cells average about 0.08 um2 in the kit,
which gives 5,620 um2. With 10% for repeaters and hold buffers, we plan on
about 10,000 um2 of standard cells.

Each macro is 16.72 x 84.0 um (1,404.5 um2), and the 24 take 33,708 um2.


Floorplan
=========

Outline
-------

At the 66% starting utilization with the SRAMs, the core is
(33,708 + 10,000) / 0.66 = 66,220 um2. With the 1.5:1 outline and its long
edges west and east, it is 210.1 um wide and 315.2 um tall. The outline is
fixed at RTL freeze from the synthesized area, by the same arithmetic. The
frozen outline is 211.464 um by 317.25 um (core 207.144 um by 312.93 um), with
18.35 um bank channels, which gives 65.9% utilization with the SRAMs once the
flops are counted as scan flops.

Columns, channels and band
--------------------------

Each bank is a column of two macro stacks facing each other across a
vertical channel. West stacks are mirrored (pins east) and east stacks are
unmirrored (pins west). Bank 0 is westmost, and the outer stacks of banks 0
and 3 are flush with the core edge. Neighbouring banks stand back to back,
where no pins face.

- Channel width: (210.1 - 8 x 16.72) / 4 = 19.1 um.
- From south to north: the walk-cache pair of each bank (one macro, 84 um),
  the band, and the four TLB ways of each bank as two pairs (168 um).
- Band height: 315.2 - 3 x 84.0 = 63.2 um.

The channels hold 4 x 19.1 x 252 = 19,250 um2 of sites and the band
210.1 x 63.2 = 13,280 um2, about 32,500 um2 in all, of which the cells use
about 31%. The bank datapath fills about 30% of its channel, which leaves far
more than the 20% of free sites that the B0 buffers need beside the nets
they mend. At 2 slots the outline shrinks to 201.8 um by 302.8 um and the
channels to 17.0 um. At 8 slots it grows to 214.1 um by 321.2 um with
20.1 um channels.

In the band, from west to east:

- the port output registers (e5) at the west end, beside the lookup pins,
- the skid buffers, bank arbiters, ``sweep_ctrl``, ``fill_port`` and
  ``event_counters`` at the centre,
- each bank's mouth register, response register and slot copy at its
  channel mouth,
- ``inval_queue`` and ``completion_port`` at the east end.

The ring node and configuration registers sit at the south end of the bank 1
channel, beside their pins, and reach the counters in the band through that
channel.

Pins and layers
---------------

Pins are placed by edge as listed in Integration Notes, section Pins by
Edge, in the committed pin order. The fill pins on the north edge reach the
band over the TLB stacks on M6 and M7, or through a channel with repeaters.
Signals route on M1 to M7. The macros block M1 to M4, and every long
crossing over a macro stack uses M6 or M7, or is repeated in a channel, so
that no unrepeated wire breaks 90 ps of slew. An unrepeated 168 um wire on M5
alone reaches 84 to 103 ps.

Power grid
----------

The first grid (M8 over the stacks only, three M9 pairs in each bank pitch)
read 88% and 92% of static drop in sign-off run 04, because the bumps reached
only 4 of each rail's 12 M9 straps and nothing but the M2 rails tied the
straps together. The grid is now built as follows.

- Standard-cell rails on M1 and M2.
- M9, vertical, over the whole die: 2 um straps with 1 um gaps, VDD and VSS
  alternating, a strap of each net every 6 um. Every pad covers two or three
  straps of its own net.
- M8, horizontal, over every SRAM: 2 um straps with 1 um gaps at the same 6 um
  per net, joined to every M9 strap that crosses them. The straps of abutted
  SRAMs are joined across the abutment, so M8 runs across each pair of stacks.
- In each SRAM, two M7 risers of each net (416 nm, at a quarter and three
  quarters of its width) join every M4 supply pin below them and every M8
  strap above them. Sign-off spreads an SRAM's current over its pins, which
  are 96 nm wide and 16.7 um long. A single via array at the middle of each
  pin left 35 to 40 mV in the pins alone.
- Two VDD and VSS pairs of M8 bridges cross each channel in every SRAM row,
  on the row's fourth and eleventh M8 pairs, so the M9 straps over the channel
  join those over the stacks and no point of a channel strap lies more than
  about 21 um from a bridge. The rows under a bridge and 1 um on either side
  are removed (162 rows, 220,152 channel sites), and the channels keep 50% to
  72% of their sites free. Elsewhere no M8 runs over rows, because the deck's
  M8.S.8 rule wants 1 um beside any M8 edge over 1 um long.
- Via stacks from M9 to the M2 rails stand on chosen M9 pairs only, with
  their M4 and M6 pads on the routing tracks. In the band there are two pairs
  over each pair of stacks, one over each edge stack and one under each pad
  column, and none over the channel mouths. Each channel has two pairs, at a
  quarter and three quarters of its width. Global placement sees the stack
  columns at a quarter of the density, because a column leaves its gcells
  about half their vertical tracks.

Drop budget
~~~~~~~~~~~

Sign-off takes the drop at the typical corner at 0.7 V, on the workload
power of the final netlist, and adds 4 mW to each macro. Sign-off run 04 read
192.6 mW, of which 177.1 mW were the 24 SRAMs (7.38 mW each, the view's
3.38 mW and the added 4 mW). The workload power therefore already holds the
4 mW per macro, and each rail carries about 275 mA: 10.5 mA into each SRAM
and 22 mA into the standard cells.

Sign-off gives M8 and M9 the sheet resistance of M7, 0.401 ohm per square,
so a 2 um strap has 0.20 ohm/um. A V8 cut has 6.3 ohm, V4 and V5 11.8 ohm,
V6 and V7 8.2 ohm. A 96 nm M4 pin has 5.1 ohm/um, an M2 rail 46 ohm/um and an
M1 rail 70 ohm/um.

The limit is 2.5% of 0.7 V, 17.5 mV per rail, shared as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - segment
     - budget
     - basis
   * - pad to M9
     - 1 mV
     - 6 to 9 feed points of 2 um on two or three straps under each pad,
       about 9 mA a pad
   * - M9 and M8 to an SRAM
     - 8 mV
     - 10.5 mA over the 84 um of an SRAM, 2.8 straps of a net over a
       single stack (0.072 ohm/um), fed from one side over 40 um where the
       next pad of the net is 42 um up: 7.2 mV
   * - risers and arrays into an SRAM
     - 2 mV
     - 220 stacks of four V4 cuts, one V5 and four V6 per net (17 ohm
       each): 0.8 mV; M7 to M8 arrays of 72 cuts, below 0.1 mV
   * - rail between stack columns
     - 3 mV
     - 0.38 uA per um of rail at the mean cell current; at three times that
       density a 35 um span across a channel mouth gives 1.9 mV, and a
       9 um overhang in a channel 0.7 mV
   * - reserve
     - 3.5 mV
     -

Each SRAM column on its own line (M9 and M8, risers, pins), from the flow's
static analysis of the grid with the SRAM power alone (layout stage pdn):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM column (x of its middle)
     - pads over it
     - VDD
     - VSS
   * - east walk-cache column at the core edge (200.9 um,
       ``u_bank3.u_nwc_way1`` and the TLB ways above)
     - all of its width
     - 5.0 mV
     - 7.4 mV
   * - west edge column (10.5 um)
     - half of its width
     - 5.3 mV
     - 8.3 mV
   * - bank 0 east and bank 1 west (45.6 and 62.3 um)
     - middle 16 um of the pair
     - 5.7 mV
     - 8.5 mV
   * - bank 1 east and bank 2 west (97.4 and 114.1 um)
     - middle 16 um of the pair
     - 5.9 mV
     - 7.9 mV
   * - bank 2 east and bank 3 west (149.2 and 165.9 um)
     - west 16 um of the pair
     - 5.7 mV
     - 8.7 mV

The worst SRAM is at the bottom of its column on VSS, since the VSS pads
stand at 50 um and above, so the walk-cache SRAMs are fed from their top.
The cells' drop adds on top of these at their own rows, and the whole
layout is judged by the flow's own analysis and sign-off's ir check.

The flow's static analysis reads the same corner, supply, feed points, sheet
resistances and SRAM power as sign-off. The cells' activity comes from the
bench's workload run (``+test=workload +seed=1``) in the simulator with a SAIF
trace of the design. Every flop of the routed netlist takes the toggle rate
and duty of the RTL bit that it is named after, every SRAM output those of the
model's read port, and the ports are read by name. The rest propagates from
these and the clocks of the constraints. The analysis stops when the trace is
missing or cannot be read, or when fewer than 95% of the flops find their bit.
Clock gating is not modelled: the nets behind the 96 clock gates take the
full clock activity of the constraints, so the clock tree's share is high and
the worst nodes lie at clock leaf buffers.

On layout run 31 (release 1.0) all 11,399 flops found their bit, and the two
analyses read (sign-off run 06 for the ir check):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - own analysis
     - sign-off's ir check
   * - worst drop on VDD
     - 11.9 mV (1.70%)
     - 9.51 mV (1.36%)
   * - worst drop on VSS
     - 14.0 mV (2.00%)
     - 13.0 mV (1.86%)
   * - total power
     - 194.0 mW
     - 193.3 mW
   * - standard cells
     - 17.1 mW
     - about 16 mW


Spare cells
===========

A0 carries groups of spare cells so that a later revision can change logic by
metal only. The fix we expect is small and local: an enable gated into an
existing path, a two-way select, one more register stage, and repeaters for
the new wires. Each group therefore holds what one such fix needs:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cell
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - register, on its domain's scan chain
   * - ``INVx1_ASAP7_75t_R``, ``INVx2_ASAP7_75t_R``
     - 2, 1
     - polarity, select inversion
   * - ``BUFx4f_ASAP7_75t_R``
     - 1
     - repeater
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - enable, or a select built from NANDs
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - enable of the other polarity
   * - ``AOI22x1_ASAP7_75t_R``, ``OAI22x1_ASAP7_75t_R``
     - 1, 1
     - two-way select with an inverter
   * - ``XOR2xp5_ASAP7_75t_R``
     - 1
     - compare or conditional inversion
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1, 1
     - tie net of the group, and a high tie for a used gate's unused input

Every gate input and the flop's D are tied to the group's TIELO, and the
outputs are left open. The flop's SE is on ``scan_en`` and its clock is on
the port net of its domain's clock before the tree is built, so the tree
builder balances it with the other registers and the flop is stitched into
its domain's chain like any other. The gates, the ties and the tie net are
marked dont_touch. The flop is not, because the tree builder must connect its
clock pin. Cells are named ``spare_gNN_<cell><k>`` with the group number.

Count and area
--------------

A group is 14 cells and 5.508 um of row (1.487 um2). It is laid on two
abutting rows of at most 2.916 um, because the screens under the rail stack
columns leave no 5.5 um gap in the bank 2 channel. We aim at about 1% of the
standard-cell area, 12,345 um2 in layout run 31, which is about 83 groups.
One group for every 20 um of rows in both directions gives that count:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - region
     - grid
     - groups
   * - band (207 by 61 um)
     - 10 by 3
     - 30
   * - each channel, south part (84 um)
     - 1 by 4
     - 4
   * - each channel, north part (168 um)
     - 1 by 8
     - 8
   * - ring domain, beside the ring node
     -
     - 2
   * - total
     -
     - 80

The 80 groups are 1,120 cells and 119.0 um2, which is 0.93% of the standard
cells of the routed A0 and 1.05% at placement. There are no rows north or
south of the stacks, so no further region needs groups. Each channel gains
12 groups (17.8 um2), well within the 20% of free sites that the B0 repairs
need.

Spreading rule
--------------

The flow places the groups after the first global placement and before the
chains are stitched, and fixes them. Every region of rows (the band, and the
south and north part of each channel) gets a grid of anchors at the pitch
``SPARE_PITCH`` (20 um), and each group takes the free sites nearest its
anchor, clear of taps, blockages and other groups. The two ring-domain groups
stand beside the median of the placed ring node cells (``u_ring.*``) and are
clocked from ``ring_clk``.

The own spare checks read the routed layout and fail when:

- a region of rows has no group, or a row site lies more than 30 um from the
  centre of its nearest group (the grid gives about 17 um),
- the spare cells are outside 0.75% to 1.25% of the standard-cell area
  (fillers left out),
- a group lacks a cell of the mix, holds a cell outside it, has a cell that is
  not fixed or an input off its tie net, has a used output, or spreads more
  than 4 um from its centre,
- no ``ring_clk`` group stands within 15 um of the ring node's median cell,
- a spare flop's clock, traced back through buffers and inverters, passes a
  clock gate, is inverted, or reaches a port other than ``clk`` or
  ``ring_clk``.


Revision B1
===========

B1 adds the sweep miss of the Interface Specification (section Sweep Miss)
to B0 by metal only. The RTL, model and bench changes are patches in
``eco/b1`` that make applies to a copy (``make b1-src``), and the copy is
synthesized on its own as the equivalence reference (``make b1-synth``). The
ECO (``make b1``) starts from B0's routed database and connects spare cells.
No cell is added, removed, moved or resized, fill included.

Logic
-----

The patched RTL is written as the spare gates build it, register for
register, because sign-off proves the routed netlist against it:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - RTL register or term
     - built from
     - placed
   * - CONTROL bit 1
     - scan flop, OAI22 write select, NOR2 ring reset, inverter
     - ring-domain group beside the ring node
   * - CONTROL read of bit 1
     - two NAND2, NOR2, AOI22 and inverter into ``response_payload[1]``
     - the same group
   * - synchronizer, two stages
     - scan flop and NOR2 core reset each
     - the two ``clk`` groups nearest the CONTROL flop
   * - any slot active
     - four NAND2 on the active bits' QN, two NOR2, an OAI22 as NAND2
     - the two groups nearest the slot table
   * - ``sweep_miss_e3``
     - scan flop, NOR2 of the inverted synchronizer output and no slot active
     - a group beside the lookup ports
   * - ``sweep_miss_e4``
     - scan flop, inverter, and an inverter and buffer for the force
     - the next group
   * - status bits 0 and 2 of each port
     - inverter and NOR2 with the force
     - the group nearest each response register
   * - status bit 1 of each port
     - inverter and AOI22 (force and bit 0), B2 held by the group's TIEHI
     - the same, with bit 0 restored by an INVx2 where it is rebuilt elsewhere

The existing nets that the ECO reads are found from the registers around
them: the CONTROL write, its inverse and the ring reset on the OA33 that
loads ``count_enable``, the pass state, the read and the load enable on the
AND4 that selects the SCRATCH read of ``response_payload[1]``, the active
bits on the QN of ``u_sweep.active``, and each status bit on the D pin of
its response register. The plan stops if one of these cells is not of the
kind expected, so a changed B0 cannot be patched by mistake.

Wires
-----

Spare cells are weak, so the plan keeps new wires short. A spare flop's QN
that must reach a far load goes through its own group's buffer first, and a
wire longer than 54 um is repeated by the free spare buffer within 45 um
(72 um where none is nearer) that is nearest its sinks and at most 16 um off
the way. An inverter pair, with the INVx2 driving, serves within 24 um where
no buffer is free. Each
status bit is rebuilt in the group nearest its response register, so the
old status wire gets one short branch. The force reaches each port group
through that group's buffer, from the root or from a nearer group's buffer.

Routing
-------

The ECO destroys the wires of the nets whose pins changed, routes them
again incrementally, and checks that every cell kept its master and place.
A report compares B0's and B1's wiring net by net and names the layers that
changed. Sign-off's frozen check holds the cells, ports, pins, pin order,
outline and clock tree to B0's, and the layers that must not change (V0, V7,
M8, V8, M9). Hold and slew are met with spare buffers and inverters alone.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - clock
     - period
     - drives
   * - ``clk``
     - 833 ps (1.2 GHz)
     - about 9,700 flops, 80 clock gates and the 24 macros
   * - ``ring_clk``
     - 4 ns, asynchronous to ``clk``
     - ring node, configuration registers, ring side of the crossing
   * - both, ``scan_shift``
     - 10 ns
     - every chain

The ``clk`` tree enters at the west edge beside the band, runs as a trunk
along the band, and branches up and down each bank channel. The SRAM clock
pins hang on their own leaf nets off the channel trunk and arrive ahead of
the bank's flops by at least 30 ps at FF (about 50 ps at SS). The advance
covers the macros' 50 ps input hold with few delay cells and gives the read
path the same time. It is sized to hold with the 10 ps hold uncertainty of
B0.

We build the tree to at most 90 ps of clock slew at SS, the B0 limit,
because B0 may only resize clock buffers. Register classes with a large
fanout (the way flag registers and the slot copies) are sized or buffered to
90 ps as well. The advance, skew and insertion delay at SS and FF are to be
measured on the first tree.

``ring_clk`` enters on the south edge and stays in the south end of the bank
1 channel.


Timing Budget
=============

The table estimates each stage at SS before placement. It uses these
figures:

- flop clock to output 90 ps and setup 55 ps (scan flop in the kit's
  slow-corner library at about 3 fF and 40 ps slew),
- 25 ps setup uncertainty, and 5% OCV on the data path,
- 1.2 ps per um of repeated wire on M4 to M7,
- 30 ps per logic level and 45 ps per XOR level,
- SRAM clock to output 240 ps and setup 55 ps, the typical-only model's
  218 ps and 50 ps with 10% derate (estimates, since the model has no slow
  corner),
- the 50 ps SRAM clock advance at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 50 10 10

   * - path
     - main contributions (ps)
     - total
     - margin
   * - ``lkN_req_*`` pins to skid buffer (e0)
     - input budget 333, 105 um 126, hash 135, write select 30, OCV 15,
       setup 55, uncertainty 25
     - 719
     - 114
   * - e0 to e1
     - clock to output 90, decode and grant 150, select fanout 60, field mux
       60, 80 um to the farthest mouth 96, OCV 23, setup 55, uncertainty 25
     - 559
     - 274
   * - e1 to e2 (SRAM, estimate)
     - 90, write-data select 30, 170 um of channel 204, OCV 16, SRAM setup
       55, advance 50, uncertainty 25
     - 470
     - 363
   * - e2 to e3 (SRAM, estimate)
     - SRAM read 240 less advance 50, fanout 40, matcher 205, DID, PASID and
       active 30, six-slot OR 60, OCV 26, setup 55, uncertainty 25
     - 631
     - 202
   * - e3 to e4
     - 90, six levels of usable and select 180, 150 um 180, OCV 23, setup
       55, uncertainty 25
     - 553
     - 280
   * - e4 to e5
     - 90, 184 um from bank 3's mouth 221, four-bank merge 60, OCV 19,
       setup 55, uncertainty 25
     - 470
     - 363
   * - e5 to ``lkN_rsp_*`` pins
     - 90, wire 12, OCV 5, output budget 333, uncertainty 25
     - 465
     - 368
   * - skid ready to ``lkN_req_ready``
     - 90, 105 um 126, OCV 6, output budget 333, uncertainty 25
     - 580
     - 253
   * - ``wf_*`` pins to fill buffer
     - input budget 292, 170 um through a channel 204, hash 135, buffer
       select 30, OCV 18, setup 55, uncertainty 25
     - 759
     - 74
   * - fill check to its register
     - 90, matcher or epoch comparison 210, clauses and slot OR 90, OCV 20,
       setup 55, uncertainty 25
     - 490
     - 343
   * - fill request to grant and mouth
     - 90, request gate 30, grant 150, select fanout 60, field mux 60, 96,
       OCV 24, setup 55, uncertainty 25
     - 590
     - 243
   * - ``cmd_*`` pins to queue
     - input budget 417, 20 um 24, write select 30, OCV 3, setup 55,
       uncertainty 25
     - 554
     - 279
   * - ``cmd_ready`` and ``cpl_*`` to pins
     - 90, 24, OCV 6, output budget 417, uncertainty 25
     - 562
     - 271

The ring ports have most of their 4 ns period and are not critical. The
tightest rows are the fill input path, the lookup input path and the SRAM
read stage. If placed timing shows the fill input path failing, the hash
moves behind the fill buffer, where the request path has room for it. If it
shows the lookup input path failing, a register at the west edge takes the
spare cycle (section Pipeline). Placed timing at SS
replaces every figure here (to be measured).

Hold is checked at SS and FF with the A0 uncertainty, and the SRAM advance
with that of B0. The hold-buffer area and the SLVT share are held to the
limits of Block Implementation Specification, section Targets.


Revision C0
===========

C0 is the 1.4 GHz speed grade. It is laid out afresh at a 714 ps ``clk``
and drops into A0's place: the same outline (211.464 um by 317.25 um), ports,
pins and pin order. Its function is B1's, so the RTL, model and bench are
the committed ones with B1's patches, applied to a copy in ``build/c0/src``
together with any patch of C0's own in ``c0/`` (there is none). It is built
to the block's margins after B0 from the start.

Revision table
--------------

The period, the hold uncertainty and the transition limit of each revision
stand once, in ``constraints/revisions.txt``. Every mode file, the bench and
workload runs, the drop analysis and the view rules read it, so nothing in C0
is timed, repaired or simulated at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - revision
     - ``clk`` (ps)
     - hold uncertainty (ps)
     - transition (ps)
   * - A0
     - 833
     - 5
     - 120
   * - B0, B1
     - 833
     - 10
     - 90
   * - C0
     - 714
     - 10
     - 90

The port budgets keep their shares of the new period: lookup 286 ps, fill
250 ps, command and completion 357 ps. The ring and scan clocks are A0's.
The SRAM power is 4.67 mW per macro, 4 mW at 1.2 GHz scaled by frequency.

The layout is the A0 flow run with ``REVISION=C0`` in ``build/c0``, with the
settings of ``flow/config_C0.mk`` over A0's. The outline is not derived from
the cell area as A0's was. The core width is frozen at A0's 207.144 um,
which sets every other figure of the floorplan to A0's.

Port paths at 714 ps
--------------------

A port's input delay counts from the mean clock arrival at the registers,
late-derated, and the capture register is early-derated. With a tree of
latency L the port loses about 0.1 L of setup at SS. The same derates make
the capture late and the reference early at FF, so hold repair pads every
input path by about 0.1 L (at FF) plus the 10 ps hold uncertainty and the
flow's margin, and that padding costs its SS delay again in setup.

A0's tree gave sink latencies of 503 to 575 ps at SS on C0's first layout
(layout run 43). The input classes missed by 33 to 40 ps there, and each
worst input path carried three to five hold buffers (100 to 155 ps at SS).
The terms of the worst input path of each class, on run 43 and on C0's
layout (run 47), are these (ps at SS, from the flow's class report):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - class
     - run
     - reference (late)
     - capture (early)
     - hold buffers
     - other data
     - slack
   * - ``lk1_req_*``
     - 43
     - 576
     - 516
     - 155
     - 215
     - -38.9
   * - ``wf_*``
     - 43
     - 576
     - 494
     - 101
     - 271
     - -40.1
   * - ``cmd_*``
     - 43
     - 576
     - 484
     - 101
     - 140
     - -32.8
   * - ``lk0_req_*``
     - 47
     - 355
     - 312
     - 30
     - 285
     - +10.5
   * - ``lk1_req_*``
     - 47
     - 353
     - 306
     - 29
     - 287
     - +9.7
   * - ``wf_*``
     - 47
     - 359
     - 312
     - 115
     - 251
     - +9.8
   * - ``cmd_*``
     - 47
     - 353
     - 342
     - 174
     - 106
     - +15.8

The slack is the period less the port's share, plus capture less
reference, less the data delay, the setup time and the 25 ps uncertainty.

Clock tree
----------

The tree is the first lever. C0 builds it of SLVT buffers at most 100 um
apart, where A0's are LVT at 60 um, with BUFx16f at the root only, which
gave register latencies of 276 to 383 ps at SS on run 47 (mean 328 ps,
against 536 ps with A0's tree). The clock gates take the ICGx4 SLVT cell in
place of the RTL's ICGx1, so that less of the tree hangs below each gate:
the queue's gates, whose enables come from ``cmd_valid``, were clocked 90 ps
ahead of their leaves with the RTL's cell, and their enable check was the
worst path of run 43 (-47.7 ps). Port registers are held within 30 ps of
the mean arrival as in A0. Sign-off read routed clock wires about 6% slower
than the flow, so the tree and its later splits aim at 75 ps, and an ECO
stage on the routed database resizes the drivers of any clock net still
over 80 ps (clock buffers along the tree's sizes, clock gates from ICGx4 to
ICGx5), with the data paths, hold and setup repaired where they miss.

The second lever is the e2 to e3 cycle, budgeted by its startpoint. The SRAM
side takes a larger advance: the tree asks 85 ps at SS (A0 65), the flow's
upper flag moves to 110 ps, and at least 30 ps stays at FF. The slot copies,
which start the slot side and which no advance helps, are asked 25 ps early,
taken from the slot-copy writes, which had over 60 ps to spare. On run 47
the SRAMs were 92 ps ahead at SS (at most 112 ps, at least 46 ps at FF), and
e2 to e3 met by 18.4 ps from the SRAMs and by 4.5 ps from the slot copies.
The pre-decoded slot terms of the review were not needed.

Hold margin and routing
-----------------------

The flow's hold slack matched sign-off's at FF on A0 and B0, so C0 repairs
hold with 4 ps of margin over the 10 ps uncertainty instead of 10 ps, which
takes padding off every input path. Placement is routability-driven. The
repair at global route puts about 3,000 cells into the channels, and routing
only the nets it touched left 38 to 44 tracks of overflow at the top mouth
of bank 3's channel. C0 routes every net again after the repair, which left
one to four tracks.

At 1.4 GHz the tree's leaf buffers and gates at the channel mouths drew the
worst static drop (3.21% on VSS with BUFx16f inside the tree, run 45), so
C0 keeps the channels' rail stacks through the band, over the mouths, and
uses BUFx16f at the tree's root only. On this floorplan the stack pair
nearest three quarters of bank 1's channel has its VSS strap over the SRAM,
where its stacks are dropped, so that channel had a single VSS column, and
sign-off read 2.504% on VSS at its east edge (run 46). C0 moves such a pair
half a pitch into the channel; the own analysis then read 1.60% on VDD and
2.37% on VSS (run 47 with its ECO). A0 keeps its grid as released.


Models
======

The ordering rules (activation against fills in flight, retire against
lookups in flight, and the fill-drop rule) are model-checked in Murphi by
``make model``, outside CI. One model covers the messages (lookups, misses,
fills with epochs, descriptors, slots, waits, completions and core reset),
and one covers the bank pipeline cycle by cycle with its tables. They have
not run yet, so this specification records no result from them.
