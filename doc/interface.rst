========================================
Almandine-IOTLB Interface Specification
========================================

This note gives what is seen at the ports and registers of
``almandine_iotlb``. A testbench needs nothing else from the design, except
where a section points to the Design Specification for a figure that is
derived there.


Conventions
===========

- Every signal is active high except ``rst_n`` and ``ring_rst_n``.
- A transfer happens on a rising edge of the port's clock where ``valid``
  and ``ready`` are both high. A source holds ``valid`` and its data
  unchanged until the transfer. No ``valid`` depends combinationally on a
  ``ready``, in the block or in its neighbours.
- The lookup responses have no ready. ``lkN_rsp_valid`` is a one-cycle
  pulse, and the requester always takes it.
- Edge n is the rising edge that ends cycle n.
- "X after Y" for two 32-bit epochs means that X - Y, taken modulo 2^32 and
  read as a signed number, is greater than zero.
- ``lkN_`` stands for ``lk0_`` and ``lk1_``, which are identical.
- ``SWEEP_SLOTS`` is the block parameter that sets the number of slots
  (Design Specification, section Units).


Ports
=====

Valid and ready outputs fall with the reset input itself (section Resets at
the Ports). Data outputs hold their reset values from the second clock edge
of the domain's reset. The lookup response and completion data registers
have no reset of their own, so after the first edge they can be unknown for
one cycle, while their valid is already low. ``ring_out_data`` is 0 from the
first ``ring_clk`` edge.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 7 10 8 40

   * - port
     - dir
     - width
     - edge
     - domain
     - reset
     - content
   * - ``clk``
     - in
     - 1
     - west
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     -
     - core reset, active low, asynchronous assert
   * - ``ring_clk``
     - in
     - 1
     - south
     -
     -
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - async
     -
     - ring reset, active low, asynchronous assert
   * - ``scan_en``
     - in
     - 1
     - south
     - static
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - south
     - both
     -
     - bits 0 to 2 core chains, bit 3 ring chain
   * - ``scan_out``
     - out
     - 4
     - south
     - both
     - 0
     - chain outputs (0 in the RTL, chains in the netlist)
   * - ``lkN_req_valid``
     - in
     - 1
     - west
     - clk
     -
     - lookup request
   * - ``lkN_req_ready``
     - out
     - 1
     - west
     - clk
     - 0
     - registered, low in reset and init
   * - ``lkN_req_iova``
     - in
     - 64
     - west
     - clk
     -
     - I/O virtual address, bits 11:0 ignored
   * - ``lkN_req_pasid``
     - in
     - 20
     - west
     - clk
     -
     - PASID
   * - ``lkN_req_did``
     - in
     - 16
     - west
     - clk
     -
     - domain ID
   * - ``lkN_req_tag``
     - in
     - 8
     - west
     - clk
     -
     - returned with the response
   * - ``lkN_rsp_valid``
     - out
     - 1
     - west
     - clk
     - 0
     - one-cycle response pulse
   * - ``lkN_rsp_status``
     - out
     - 3
     - west
     - clk
     - 0
     - section Lookup Result
   * - ``lkN_rsp_tag``
     - out
     - 8
     - west
     - clk
     - 0
     - the request's tag
   * - ``lkN_rsp_data``
     - out
     - 45
     - west
     - clk
     - 0
     - bits 39:0 PPN, 42:40 perm, 44:43 size
   * - ``lkN_rsp_epoch``
     - out
     - 32
     - west
     - clk
     - 0
     - section Epoch
   * - ``wf_valid``
     - in
     - 1
     - north
     - clk
     -
     - walker fill
   * - ``wf_ready``
     - out
     - 1
     - north
     - clk
     - 0
     - registered, low in reset and init
   * - ``wf_target``
     - in
     - 2
     - north
     - clk
     -
     - 0 IOTLB, 1 walk cache stage 1, 2 walk cache stage 2, 3 reserved
   * - ``wf_iova``
     - in
     - 64
     - north
     - clk
     -
     - bits 56:12 used; for the walk cache bits 20:12 only choose the bank
   * - ``wf_did``
     - in
     - 16
     - north
     - clk
     -
     - domain ID
   * - ``wf_pasid``
     - in
     - 20
     - north
     - clk
     -
     - PASID
   * - ``wf_data``
     - in
     - 45
     - north
     - clk
     -
     - layout of ``lkN_rsp_data``, size ignored for the walk cache
   * - ``wf_epoch``
     - in
     - 32
     - north
     - clk
     -
     - ``lkN_rsp_epoch`` of the miss that started the walk
   * - ``cmd_valid``
     - in
     - 1
     - east
     - clk
     -
     - descriptor
   * - ``cmd_ready``
     - out
     - 1
     - east
     - clk
     - 0
     - registered, low when the queue is full, in reset and init
   * - ``cmd_data``
     - in
     - 128
     - east
     - clk
     -
     - section Descriptor Format
   * - ``cpl_valid``
     - out
     - 1
     - east
     - clk
     - 0
     - completion
   * - ``cpl_ready``
     - in
     - 1
     - east
     - clk
     -
     -
   * - ``cpl_data``
     - out
     - 32
     - east
     - clk
     - 0
     - the wait's token
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - ring_clk
     -
     - from the previous ring node
   * - ``ring_in_ready``
     - out
     - 1
     - south
     - ring_clk
     - 0
     -
   * - ``ring_in_data``
     - in
     - 32
     - south
     - ring_clk
     -
     - section Frame Format
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - ring_clk
     - 0
     - to the next ring node
   * - ``ring_out_ready``
     - in
     - 1
     - south
     - ring_clk
     -
     -
   * - ``ring_out_data``
     - out
     - 32
     - south
     - ring_clk
     - 0
     -


Lookups
=======

Indexing
--------

With vpn = iova[56:12] (45 bits):

- fold10 = vpn[9:0] ^ vpn[19:10] ^ vpn[29:20] ^ vpn[39:30] ^ {5'b0, vpn[44:40]}
- bank = fold10[1:0], TLB set = fold10[9:2]
- region = vpn[44:9] (36 bits)
- walk-cache set = region[7:0] ^ region[15:8] ^ region[23:16] ^
  region[31:24] ^ {4'b0, region[35:32]}

A lookup and a fill go to the bank of their own vpn. In that bank the TLB
ways are read or written at the TLB set and the walk-cache ways at the
walk-cache set, so walk-cache entries for one region are replicated across
banks.

A lookup is non-canonical when iova[63:57] is not all equal to iova[56].

Lookup Result
-------------

At its e3 edge every way w of the bank gives:

- tag_hit, which in TLB ways 0 to 3 needs a valid entry with equal DID,
  equal PASID and all 45 bits of its VPN equal to the lookup's vpn, and in
  walk-cache ways 4 (stage 1) and 5 (stage 2) the same with VPN bits 44:9
  only,
- slot_match, set when the entry matches some slot that is active in the
  bank's copy during the cycle that ends at e3 (section Slot Match),
- usable, which is tag_hit and not slot_match.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - condition, first that holds
     - status
     - ``rsp_data``
   * - non-canonical request
     - 2 FAULT
     - 0
   * - some TLB way usable
     - 1 HIT
     - lowest usable TLB way
   * - way 5 usable
     - 4 WALK_S2
     - way 5
   * - way 4 usable
     - 3 WALK_S1
     - way 4
   * - otherwise
     - 0 MISS
     - 0

``rsp_data`` is {size, perm, PPN} of the chosen entry. Statuses 5 to 7 are
never sent. Every status carries ``rsp_epoch``. In B1 a sweep miss can
replace the status after this table (section Sweep Miss).

Response Timing and Order
-------------------------

A lookup is accepted at its edge e0. When it is granted in cycle g, its
later edges are e1 = edge g, e2 = edge g+1, e3 = edge g+2 and so on (Design
Specification, section Pipeline). A lookup granted in the cycle after its
acceptance is answered at the latency derived there. Each cycle that it
waits for its bank adds one cycle. A fill, a sweep read or a reserved clear
cycle in the bank delays a lookup as the other port's lookup does, and
counts as a bank conflict for the hit bound. A port's responses come in the
order of its requests. Each port has a two-entry buffer with a registered
ready, so it accepts one request per cycle while its requests are granted
every cycle. Only the oldest waiting request of a port asks for a bank.

Sweep Miss
----------

B1 adds CONTROL bit 1, ``sweep_miss`` (section Registers). While it is set,
a lookup that is checked while a sweep runs is answered MISS, so that the
requester walks the page table again. A0 and B0 have no such bit. With the
bit at 0, B1 answers exactly as B0, cycle for cycle.

A lookup is a sweep miss when, in the cycle that ends at its e3 edge, both
of these hold:

- the bit, as the core sees it, is 1,
- some slot is active, in any bank.

This is the cycle in which the lookup's slot check reads its bank's copy of
the slot state, and that copy equals the central slot table in every cycle.
For a lookup granted in cycle g the cycle is g+2, whatever it waited in its
buffer before the grant. A slot activated at edge a and retired at edge r
is active in the cycles that end at edges a+1 to r, so the first lookup that
it makes a sweep miss has e3 = a+1 and the last has e3 = r. Activity in
other banks counts, so a lookup to a bank whose own pass is over is still a
sweep miss while another bank sweeps.

The bit crosses to ``clk`` through a two-stage synchronizer. A write of
CONTROL at a ``ring_clk`` edge is seen in the cycle that ends at clk edge E
when edge E-2 comes after the ``ring_clk`` edge. Where edge E-2 coincides
with it, either value can be seen. The first ``ring_clk`` edge of a ring
reset clears the bit, and the core sees that in the same way. ``rst_n``
leaves the register as it is, but clears the synchronizer and every slot, so
no lookup is a sweep miss until a slot is activated after the core's init.

A sweep miss changes only the status, as follows. FAULT is kept, so a
non-canonical lookup is still answered FAULT.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - status of section Lookup Result
     - status sent
   * - 0 MISS, 2 FAULT
     - unchanged
   * - 1 HIT, 3 WALK_S1, 4 WALK_S2
     - 0 MISS

``rsp_tag``, ``rsp_epoch`` and ``rsp_data`` are those of the response that
the sweep miss replaces, so the data of a MISS is not to be used in B1,
where it can hold the page of a replaced hit. The counters count the status
sent (section Counters).


Bank Arbitration
================

Each bank grants one of these per cycle: init write, sweep read, fill, lk0,
lk1. A cycle is grantable when the bank is not in init and the cycle is not
reserved.

1. During init only init writes are granted.
2. A sweep read granted in cycle t reserves cycle t+3 for its clear. In a
   reserved cycle nothing is granted.
3. Otherwise the order is: urgent fill, urgent sweep read, lookup, fill,
   sweep read. A fill or sweep read is urgent once it has asked and lost in
   two or more grantable cycles since its last grant. Losses are counted per
   bank for fills and for sweep reads, and only a grant of that kind in that
   bank clears them, so a fill dropped after losing leaves its losses to the
   next fill of that bank.
4. When lk0 and lk1 both ask, the one that lost the last conflict between
   them in this bank wins. A cycle in which neither is granted leaves the
   choice as it is. After reset lk0 wins the first.

So a fill is granted within three grantable cycles in which it asks, and a
sweep read within four. Under a steady conflict lk0 and lk1 alternate. A
lookup has no bound of its own.


Entry Format
============

IOTLB and walk-cache ways hold the same 128-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - valid
   * - 2:1
     - size: 0 4 KB, 1 2 MB, 2 1 GB, 3 reserved (matched as 1 GB)
   * - 5:3
     - perm: R, W, X as bits 0, 1, 2 of the field
   * - 21:6
     - DID
   * - 41:22
     - PASID
   * - 86:42
     - VPN = IOVA[56:12] (walk cache: IOVA[56:21] with VPN[8:0] = 0)
   * - 126:87
     - PPN
   * - 127
     - spare, written 0

An IOTLB entry of any size holds the 4 KB page number of the fill, and a
lookup hits it only on that page.


Fills
=====

Fills wait in a two-entry buffer with a registered ready, and only the older
one asks for a bank. A fill asks, or is dropped, only in a cycle that
follows one in which it was already the older fill, was not granted, no
slot was activated and no lost descriptor was merged (section Lost Record).
It is dropped if the rule of section Fill Drop held in
that cycle, and a fill with ``wf_target`` 3 counts as one whose rule holds.
A granted fill leaves the buffer at the end of the cycle after its grant,
and a dropped one at the end of the cycle of its drop. Each fill is written
or dropped (section Fill Drop). ``wf_iova`` bits 63:57 and 11:0 are not
used.

- With ``wf_target`` 0 the entry {0, PPN, vpn, PASID, DID, perm, size, 1}
  from ``wf_data`` is written at the TLB set in way LFSR[1:0] of the bank.
- With ``wf_target`` 1 or 2 the same entry with VPN bits 8:0 = 0 and
  size = 1 is written at the walk-cache set in way 4 or way 5.
- With ``wf_target`` 3 the fill is dropped.

Each bank has a 16-bit LFSR, 16'hACE1 after reset. It steps on every IOTLB
fill written in that bank, at the edge of the write, with
next = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]}
(x^16 + x^14 + x^13 + x^11 + 1). The way is taken from the value before the
step, so the first IOTLB fill of a bank after reset goes to way 1.

A granted fill is written at the bank one edge after it enters the bank
mouth. A lookup of the same set sees it if the lookup is granted after the
fill.


Fill Drop
=========

Let E be the fill's ``wf_epoch`` and EP the epoch (section Epoch). The rule
holds for a fill when any of these is true:

1. E after EP.
2. The fill matches an active slot.
3. The fill matches a retained slot whose activation epoch is after E.
4. The fill matches the input register or an entry of the lost record,
   and its epoch is after E.
5. The floor of the lost record is set and after E.

The fill is matched as an entry with valid = 1, its own DID, PASID and vpn,
and its size (1 for the walk cache), against a slot or record entry as in
section Slot Match. A fill is dropped if the rule holds in
the cycle of its grant, with the slot state of that cycle, and is written
otherwise. A fill may also be dropped on the rule of an earlier cycle of
its wait, so a fill for which the rule has just stopped holding may still be
dropped. A testbench therefore checks the outcome exactly for a fill whose
rule held in every cycle of its wait (dropped) or in none (written), and
accepts either for the others.

The rule relies on the walk-time requirement in Integration Notes, section
Requirements on the Chip.


Invalidation
============

Descriptor Format
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``cmd_data`` bits
     - field
   * - 44:0
     - base VPN (IOVA[56:12]), bits below the size ignored
   * - 50:45
     - size_log2 in 4 KB pages (0 one page, 45 or more the whole space)
   * - 66:51
     - DID
   * - 86:67
     - PASID
   * - 87
     - global, matching every PASID of the domain
   * - 88
     - wait, send the token on ``cpl_`` when this descriptor completes
   * - 120:89
     - token
   * - 127:121
     - reserved, ignored

Slot Match
----------

An entry (valid, size, DID, PASID, VPN) matches a slot (base, size_log2,
DID, PASID, global) when all of these hold:

- valid,
- DID equal,
- global set, or PASID equal,
- VPN[44:m] = base[44:m], where m is the larger of size_log2 and the
  entry's own size in pages as a power of two (0, 9, 18, 18 for sizes 0 to
  3). When m is 45 or more, any VPN matches.

Queue, Slots and Completions
----------------------------

- The queue holds 12 descriptors. ``cmd_ready`` is low when it is full.
- A descriptor is activated from the queue in a cycle where fewer than
  ``SWEEP_SLOTS`` slots are active, one per cycle, in order of acceptance.
  The earliest activation is in the cycle after acceptance.
- An active slot sweeps every set of every bank once. Then it retires, in
  order of activation, and becomes retained until its slot is reused.
- A wait descriptor's token is sent on ``cpl_data`` when its slot retires.
  The completion FIFO holds ``SWEEP_SLOTS`` tokens. The oldest active slot,
  if it has the wait flag, retires only while fewer than ``SWEEP_SLOTS`` - 1
  tokens wait besides the one that ``cpl_valid`` presents, and no later slot
  retires before it. A slot without the wait flag needs no room.
- ``cpl_valid`` is low in the cycle after each transfer, and the next token
  already in the FIFO is presented in the cycle after that. A token retired
  in cycle r into an empty FIFO is presented from cycle r + 1, or from cycle
  r + 2 when cycle r follows a transfer.
- Descriptors without the wait flag are completed silently.

The idle sweep time is derived in Design Specification, section Sweep
Bound.

Guarantees
----------

- A lookup never returns an entry that matches a slot active in its bank at
  its e3 edge.
- After the completion of a wait, no lookup accepted later returns an entry
  that matches that descriptor or an earlier one, unless the entry was
  written by a fill whose epoch is not before the matching descriptor's
  activation epoch (that is, the activation epoch is not after E).
- Completions come in the order in which their descriptors were accepted.


Epoch
=====

EP is 32 bits, 0 after ``rst_n``, and increases by 1 at every activation.
The activation epoch of a slot is EP after its own increment. Each bank
keeps a copy of EP written at the same edge as its slot state, and
``lkN_rsp_epoch`` is that copy as registered at the lookup's e3 edge. It
therefore counts exactly the activations whose slots the lookup was checked
against. Per port, ``rsp_epoch`` never decreases (modulo 2^32) from one
response to the next.

A slot's descriptor and activation epoch stay retained after it retires,
until the slot is reused. A retained descriptor that an activation
overwrites is lost, and the lost record keeps it (section Lost Record). EP
and the lost record are internal and are reached by the testbench only
through the rule of section Fill Drop.

Lost Record
-----------

The lost record has four entries and a floor, all empty after ``rst_n``. An
entry holds the fields of a descriptor that a match uses (base, size_log2,
DID, PASID, global) and an epoch. A descriptor D with activation epoch A
that an activation loses is held in the record's input register until the
next edge, where it is merged into the entries by the first of these that
applies:

1. An entry holds D's DID. D is merged into it: the entry takes D's base,
   PASID and A, its size_log2 becomes the largest of its own, D's and the
   bit position above the highest bit in which the two 45-bit bases differ
   (0 if none), and its global is set if either was global or their PASIDs
   differ.
2. An entry is free. D and A are written into the free entry of lowest
   index.
3. The entry written least recently is replaced by D and A, and the floor
   is set to that entry's epoch.

The merge is the edge after the loss, so the input register and the
entries change only at an activation and in the cycle after one that lost a
descriptor. At every activation, once EP has stepped, an entry or a floor
whose epoch is EP - 2^31 is cleared, before a merge at the same edge. No
two entries hold the same DID, so an entry covers every lost descriptor of
its domain that has not been given up to the floor, with the newest
activation epoch among them.

A fill is therefore dropped by clause 4 for a lost descriptor that it does
not match only when a descriptor of its own DID was merged into the entry.
Slots are reused in activation order, so descriptors are lost in that
order, and clause 5 drops a fill only after descriptors of at least five
DIDs, each activated after E, have been lost. While at most four domains
lose descriptors, no fill is dropped because another domain invalidates.


Register Ring
=============

Frame Format
------------

A frame is two words on ``ring_in_`` or ``ring_out_``: a header, then a
payload.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - header bits
     - field
   * - 31:24
     - hop
   * - 23:22
     - op: 0 READ, 1 WRITE, 2 RESP_OK, 3 RESP_ERR
   * - 21:8
     - reserved, passed on unchanged
   * - 7:0
     - register address

- A READ or WRITE with a hop other than 0 is passed on with hop - 1 and the
  payload unchanged.
- A READ or WRITE with hop 0 is taken by this node and answered with a
  response frame of hop 0, op RESP_OK or RESP_ERR, the same reserved bits
  and address, and a payload of the read data, the write data echoed, or 0
  on error.
- A RESP_OK or RESP_ERR frame is passed on unchanged.

Frames leave in the order they arrive, an answer taking the place of its
request. While ``ring_out_ready`` stays high, a frame that is passed on
leaves one cycle behind its input, and a response header leaves within 10
``ring_clk`` cycles of its request's payload.
``ring_in_ready`` is low in ring reset, while the node holds a frame that it
cannot pass on, and while a counter access waits for its crossing.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - RO
     - 0x494F_0001
     - block identifier
   * - 0x01
     - SCRATCH
     - RW
     - 0
     - 32 bits
   * - 0x02
     - CONTROL
     - RW
     - 0x1
     - bit 0 count_enable, bit 1 sweep_miss (B1, section Sweep Miss), other
       bits read 0 and ignore writes. A0 and B0 read bit 1 as 0 and ignore
       it.
   * - 0x03
     - STATUS
     - RO
     -
     - bit 0 core_in_reset, other bits 0
   * - 0x04
     - COUNTER_CLEAR
     - WO
     -
     - any write clears all counters
   * - 0x10 to 0x17
     - COUNTER0 to COUNTER7
     - RO
     - 0
     - core-domain counters

A write of an RW register takes effect at the ``ring_clk`` edge that takes
its payload. Writes to RO registers, reads of COUNTER_CLEAR and accesses to
any other address are answered RESP_ERR. A counter read or a COUNTER_CLEAR
write while STATUS.core_in_reset is 1 is answered RESP_ERR. Counter accesses
cross to the core domain and keep ``ring_in_ready`` low until they are
answered. A COUNTER_CLEAR write is answered after the clear has been done.

STATUS.core_in_reset is 1 from within three ``ring_clk`` cycles of ``rst_n``
falling until within three ``ring_clk`` cycles after the core's synchronized
reset releases. It does not cover the core's init.

Counters
--------

Counters are 32 bits, wrap, reset to 0 with ``rst_n``, and count only while
count_enable, as seen in the core domain through a two-stage synchronizer.
Each counts its event in the cycle of the event, by up to 2 per cycle. A
response counts by the status sent, so in B1 a sweep miss counts under
counter 2 and a FAULT under counter 3 whatever sweep_miss is.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - counter
     - event
   * - 0
     - lookup requests accepted (both ports)
   * - 1
     - HIT responses
   * - 2
     - MISS, WALK_S1 and WALK_S2 responses
   * - 3
     - FAULT responses
   * - 4
     - fills written
   * - 5
     - fills dropped, including ``wf_target`` 3
   * - 6
     - descriptors accepted
   * - 7
     - completions sent

A counter read returns the counter's value in the core cycle that takes
the snapshot, which lies between its value when the READ header was
accepted and its value when the response header is sent. A clear and an
event in the same core cycle leave the counter at 0.


Resets at the Ports
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - condition
     - ports
   * - ``rst_n`` low
     - ``lkN_req_ready``, ``wf_ready``, ``cmd_ready``, ``lkN_rsp_valid`` and
       ``cpl_valid`` fall with ``rst_n``, without waiting for a clock edge.
       Other outputs of the core domain are 0 from the second ``clk`` edge
       (section Ports).
       Inputs are ignored. Counter accesses on the ring are answered
       RESP_ERR.
   * - core init after ``rst_n``
     - the readys stay low and ``lkN_rsp_valid`` and ``cpl_valid`` are 0
       until every entry is written invalid. The readys then rise together.
   * - ``ring_rst_n`` low
     - ``ring_in_ready`` and ``ring_out_valid`` fall with ``ring_rst_n``.
       ``ring_out_data`` is 0 from the first ``ring_clk`` edge. A frame held
       by the node is lost. The core ports are not affected.
   * - after ``ring_rst_n``
     - ``ring_in_ready`` rises within three ``ring_clk`` cycles. The
       registers hold their reset values.

No port completes a transfer while the logic behind it is in reset. The
minimum reset lengths, the init time and the time to ready are in Design
Specification, section Resets.


Scan
====

While ``scan_en`` is high no SRAM is written or read, and the outputs carry
shift data. Both resets are held high during shift (Integration Notes,
section Requirements on the Chip).


Meeting Requests
================

Where two requests meet on one address or resource, the outcome is as
follows. Cycle numbers count arbiter cycles in one bank.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - case
     - outcome
   * - two ports on one bank in one cycle
     - One is granted (section Bank Arbitration, rule 4). The other waits in
       its buffer and is granted before the winner's port gets another
       lookup grant in that bank. Lookups change no state, so both answers
       are as if in either order.
   * - a lookup and a clear on one set
     - A lookup granted before the clear's reserved cycle reads the old
       entry but its slot check hides it, because the slot stays active until
       at least three cycles after the clear. A lookup granted after reads the
       cleared way. Either way it does not return the entry. The two never
       share a cycle.
   * - a fill and a slot activation in one cycle
     - The fill is judged on the slot state of its grant cycle, which does
       not include a slot activated at the end of that cycle. If written and
       matching, it is cleared by the new slot's sweep, and every lookup
       whose e3 edge follows the activation treats it as unusable until
       then.
   * - a fill and a lookup on one set
     - Grant order decides. A lookup granted after the fill sees the new
       entry, and also no longer sees the entry that the fill replaced. One
       granted before sees neither change.
   * - duplicate fills
     - Both are written, in the ways the LFSR gives (possibly the same
       way). A lookup returns the lowest usable way. A sweep clears every
       matching copy. Each counts as a fill written.
   * - a fill and a retirement in one cycle
     - The fill sees the slot as active and is dropped if it matches. A fill
       granted later is judged by clause 3 of section Fill Drop.
   * - a wait behind earlier slots
     - Its token is sent only after every earlier descriptor's slot has
       retired. Tokens come in acceptance order. A completion FIFO without
       room stops the retirement of a wait at the head and of every slot
       after it.
   * - a fill on a set being swept
     - The cursor plays no part, and the fill is judged by the rule alone.
       A fill written between the sweep read of its set and that set's clear
       keeps its entry, because its way is left out of the clear.
   * - two descriptors in a row
     - They are activated in acceptance order, each at the earliest in the
       cycle after its acceptance, with activation epochs one apart.
       Each needs its own full pass, and they retire in order.
   * - a ring read of a counter while it counts
     - The snapshot is taken in one core cycle, within the bounds in
       section Counters. No event is lost by the read.
   * - core reset during a ring crossing
     - If the ring side sees the core in reset before the ``ack``, the
       access is answered RESP_ERR. Otherwise it is answered RESP_OK with
       the snapshot, or after the clear, taken before the reset. The node
       accepts frames again in both cases, and the first access after the
       core leaves reset is handled normally.
   * - ring reset during a ring crossing
     - The frame is lost without a response. The core side drops ``ack``
       when it sees ``req`` low, and the first access after the ring reset
       is handled normally. A COUNTER_CLEAR lost this way may have cleared
       the counters.
   * - a completion transfer and a retirement in one cycle
     - The FIFO takes the push and the pop together.
