=============================
Almandine-IOTLB Design Review
=============================

Rows 1 to 11 come from the first review of the plan, rows 12 to 15 from a
second review, rows 16 to 21 from the design decisions and the writing
of the Design and Interface Specifications, rows 22 to 26 from the review
of the power-grid revision after sign-off run 04, rows 27 to 30 from the
review of the spare cells and revision B1, row 31 from the review of
release 1.1, and rows 32 to 35 from the review of revision C0 (its findings
21 to 24). In the last column, every test or run has passed unless the
row says "open", in which case the reason
follows.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - 1
     - Lookups A then B to one bank on consecutive edges. B's read data
       replaces A's in a single read-data register before A's way select,
       and A returns B's page.
     - high
     - Read data is not registered. Flags and fields are registered
       together at e3 beside each macro pair.
     - +test=conflicts, +test=workload
   * - 2
     - Seven clocked stages leave no spare cycle, and the transport stage
       would make eight. The stage budget merged two stages and left out
       clock to output, uncertainty and OCV.
     - medium
     - Six stages, e0 to e5, sampled at e6. Each stage is budgeted alone.
     - +test=workload (``hit_latency_max``), placed timing at SS
       (runs/)
   * - 3
     - A lookup passes its check against the bank's old slot copy but
       returns the central epoch, which already counts a slot activated a
       cycle later. Its fill is kept after that slot's wait completes.
     - high
     - Each bank keeps an epoch copy written with its slot copy. A lookup
       returns the copy registered with its flags.
     - +test=fills, Murphi message and pipeline models (make model)
   * - 4
     - An 8-bit epoch wraps within one slow walk, and a core reset restarts
       it, so a stale fill's epoch looks current again.
     - high
     - 32-bit epoch on ``rsp_epoch`` and ``wf_epoch``. ``rst_n`` also
       resets the walker's core domain (Integration Notes, section
       Requirements on the Chip).
     - +test=fills, +test=core_reset, Murphi message model (make
       model)
   * - 5
     - Every activation drops every fill in flight. One domain unmapping
       every 200 cycles makes nearly every 250-cycle walk of another domain
       fail.
     - medium
     - Retired slots keep descriptor and epoch until reuse. A descriptor
       lost on reuse is merged into a four-entry lost record with one entry
       per domain, and a fill is dropped only on a match with a slot or an
       entry. Only when a fifth domain loses a descriptor does the floor
       drop older fills of every domain.
     - +test=fills with its fill_domains and lost-record cases, at 8
       and at 2 slots (make sim-slots2), the fill-port proof (make
       formal), Murphi models (make model). Open: no proof of the
       record's own update, and neither the bench nor the models check
       the clear of an entry or the floor 2^31 activations after its
       epoch.
   * - 6
     - Registered readys stay high for two to three cycles after ``rst_n``
       falls, and a wait descriptor taken then is erased.
     - high
     - ``reset_sync`` asserts asynchronously, and every ready and valid
       output is gated by the synchronized reset.
     - +test=core_reset, +test=ring_reset
   * - 7
     - The ring has no back-pressure. A frame arriving in ring reset or
       during a counter crossing is lost, and a counter read during a core
       reset never completes.
     - high
     - Valid and ready on both ring ports. Ready is low in reset and while
       a counter access waits. RESP_ERR at once while the core is in reset.
     - +test=ring, +test=ring_reset
   * - 8
     - Slot valid bits behind a closed clock gate miss the synchronous
       reset. A discarded wait sends a completion, and ``cpl_valid`` is
       unknown after power-up.
     - medium
     - Each gate's enable is the group's enable or the synchronized reset.
     - four-state reset simulation from every clock gate closed (make
       sim-reset, seen to fail on a gate without its reset term),
       +test=core_reset with all slots active
   * - 9
     - If A0 meets only its own limits, B0's repairs (clock slew, SRAM
       advance at FF, high-fanout registers) exceed 3% of instances, and B0
       may only resize clock buffers.
     - high
     - A0 is built to B0's limits where B0 cannot change it. Clock slew at
       most 90 ps at SS, SRAM advance at least 30 ps at FF, high-fanout
       register classes to 90 ps, 20% free sites in the channels.
     - own measurements of the routed layout (make measure): on layout
       run 31 (release 1.0) clock-path slew at most 76.6 ps at SS, SRAM
       advance at least 31.6 ps at FF, 16 pins on 8 nets between 90 and
       120 ps, no hold endpoint under 10 ps; the B0 ECO touched 104
       instances (0.11%, 44 added, 60 resized) and resized no clock buffer
       (run record Release 1.0)
   * - 10
     - With power on M8 and M9 only, an M8 strap parallel to the rails
       covers rails of both nets, and channels without an M9 strap have no
       feed.
     - high
     - M8 only over the macro stacks and as bridges across the channels,
       with no rows under a bridge. M9 over the whole die, with via stacks to
       M2 on chosen pairs.
     - check_power_grid passes on both rails in the flow and in make
       power-grid. Sign-off read 88% to 92% per rail on this grid, because
       the bumps fed only 4 of each rail's 12 M9 straps. The grid was rebuilt
       (rows 22 to 26)
   * - 11
     - Fill wires cross the TLB stacks on unrepeated M5 (168 um) and reach
       84 to 103 ps of slew. No buffer fits over a macro.
     - medium
     - Crossings over macros use M6 and M7, or are repeated in a channel.
       The fill and ring pins stand over the middle channels.
     - own measurements (make measure): 2,668 signal nets cross an SRAM,
       worst slew 83.6 ps at SS
   * - 12
     - A requester holds a miss with epoch 1000 across ``rst_n``. The epoch
       restarts, a new invalidation activates at 1 and completes, and the
       fill carrying 1000 is written.
     - high
     - Requesters discard misses held across ``rst_n`` and look them up
       again (integration rule). Fill-drop clause 1 drops an epoch after EP,
       which catches such fills while they are less than 2^31 ahead.
     - +test=fills (fill with an epoch after EP dropped), Murphi message
       model (make model). Open: a requester holding a miss across reset is
       outside the block and is not simulated.
   * - 13
     - A miss leaves at epoch 0xFFFFFFFF, a matching invalidation activates
       at 0 and completes, and a magnitude comparison keeps the fill.
     - high
     - "After" is the sign of the 32-bit modular difference, with a valid
       bit for the lost epoch. Walks complete within 2^31 activations.
     - formal epoch-wrap proof on the fill port (make formal), Murphi
       message model with wrap. Open: the bench cannot preset the epoch, so
       no simulation reaches the wrap.
   * - 14
     - With skid buffers at the west end and arbiters at the channel mouths,
       the grant must return to the skid buffer in the same cycle. The trip
       from bank 3 makes the loop about 795 of 833 ps.
     - high
     - Skid buffers and all four arbiters stand together at the band centre.
       The hash is computed before e0. The spare cycle is not spent.
     - placed timing at SS (runs/)
   * - 15
     - lk0 streams into one bank, and a fixed order gives it every grant.
       lk1 stalls for the whole stream, holding back its requests to idle
       banks too.
     - medium
     - A fairness bit per bank lets the port that lost the last conflict
       win the next.
     - +test=conflicts (both ports streaming into one bank with sweeps
       and fills)
   * - 16
     - A lookup granted three cycles after a sweep read meets that read's
       clear at the bank mouth.
     - high
     - The read reserves cycle t+3, in which nothing is granted. The bench
       asserts that a request and a clear never meet.
     - +test=sweep, +test=conflicts
   * - 17
     - A non-canonical lookup answered at once overtakes earlier lookups of
       its port.
     - medium
     - It passes through its bank's pipeline and is answered FAULT in order.
     - +test=workload
   * - 18
     - A slot retires while a lookup that read the set before the clear has
       not reached e3, and the lookup returns the cleared entry.
     - high
     - ``done`` is set three cycles after the clear, when every such lookup
       has passed e3.
     - Murphi pipeline model (make model), +test=conflicts
   * - 19
     - A fill request gated by a drop check taken in the grant cycle chains
       matchers and the 32-bit comparison before the grant, about 870 ps
       against 833 by estimate.
     - high
     - The check is registered a cycle ahead. A fill asks only after a cycle
       without activation, since only an activation can make the rule start
       to hold, and the bench asserts that no granted fill meets a holding
       rule.
     - placed timing at SS (runs/), +test=fills
   * - 20
     - Dropping a fill on the rule of an earlier cycle differs from the
       grant-cycle rule. Clause 2 stops holding when the slot retires, and
       clause 1 can stop after an activation.
     - low
     - None needed, since both outcomes are safe. The interface accepts
       either for a fill whose rule changed while it waited.
     - +test=fills
   * - 21
     - A fill granted between a sweep read and that set's clear replaces a
       way that the read found matching, and the clear then erases the new,
       checked entry.
     - low
     - The refilled way is left out of the clear. The fill passed the check
       against the same slots, and a slot activated since then reads the set
       again.
     - +test=fills, Murphi pipeline model (make model)
   * - 22
     - M9 sized only to reach every pad misses 2.5% at an ordinary cell, if
       each rail carries about 412 mA.
     - high
     - Wrong in its figure. Sign-off's workload power already holds the
       4 mW per macro (192.6 mW in run 04, 177.1 mW of it in the SRAMs), so
       each rail carries about 275 mA, 22 mA of it into the cells. The dense
       M9 of the fix is built all the same.
     - drop budget (Design Specification, section Power grid); sign-off's
       ir check read 2.22% and 2.23% on layout run 22
   * - 23
     - The east walk-cache column at the core edge cannot be fed from the
       M9 over it.
     - high
     - The pad column at 203.16 um covers that column's whole width. The
       via arrays into each pin's middle left 35 to 40 mV in the SRAMs' own
       M4 pins, which sign-off models as resistive, so two M7 risers of each
       net in every SRAM join every pin.
     - the flow's drop analysis with SRAM power only: 5.0 mV (VDD) and
       7.4 mV (VSS) on the east column, 8.7 mV at worst on any; sign-off on
       layout run 22: 5.0 mV at the worst SRAM
   * - 24
     - A narrow M8 strap on a rail breaks the deck's M8.S.8.
     - high
     - No M8 over rows. Bridges cross the channels in pairs, and the rows
       under them and 1 um either side are removed (220,152 channel
       sites). The rail stacks keep their M8 pads under 0.4 um.
     - sign-off drc in the next whole run
   * - 25
     - A uniform M9 pitch does not fit the bank pitch, and rails overhang.
     - medium
     - The dense M9 puts three straps of each net over every channel.
       Stacks stand on two pairs in each channel and on chosen pairs in the
       band. With one pair in the middle of each channel, the flow's
       analysis found its worst node at a channel's edge (layout runs 21 and
       23).
     - the flow's drop analysis at every layout (runs/, grid record)
   * - 26
     - Rail stack columns cut M4 and M6 capacity where routing already
       overflows.
     - high
     - Stacks only on chosen pairs, with their M4 and M6 pads on the
       tracks and none over the channel mouths, and global placement screens
       under the columns. Open: 26 tracks of overflow remain at the top
       mouths of the channels (layout run 40), against 233 before.
     - global-route overflow in the grid record: 233 (run 19), 100 (run
       25), 20 (run 26), 30 (runs 30 and 31), 26 with the spare cells
       (runs 39 and 40)
   * - 27
     - An allowance for spare cells that the logic check never reports
       matches nothing, and sign-off fails such an allowance, so A0, B0 and
       B1 would lose SIGNOFF PASS.
     - medium
     - No allowance is written ahead of a finding. The logic and structure
       checks run on A0 with spares reported nothing on ``spare_*``, so the
       configurations carry no entry for them.
     - sign-off ``size``, ``structure``, ``crossings``, ``equiv``, ``rtl``
       on A0 with spares (``--only``), then the whole runs
   * - 28
     - A forced MISS with ``rsp_data`` zeroed needs about 90 gates at the
       ports, where a few dozen spare cells stand.
     - high
     - A forced MISS changes ``rsp_status`` only and keeps tag, epoch and
       data. The Interface Specification says that a MISS's data is not to
       be used in B1. The spare gates were counted by region on the A0
       layout before the patch was written.
     - B1 bench run ``+test=sweep`` against the patched model; the ECO's
       plan report (spares used by type and place)
   * - 29
     - A spare flop on a gated leaf samples only when its group's gate is
       open, so after the last slot retires with no traffic to that bank
       the other banks keep answering MISS.
     - high
     - Spare flops take the clock port's net before the tree is built,
       never a net behind a clock gate.
     - own check ``check-spare-clocks`` on A0 and B1; B1 bench run
       ``+test=sweep`` (a sweep that ends, then lookups to one other bank)
   * - 30
     - FAULT turned into MISS makes a non-canonical lookup walk, and its
       fill is written at the canonical alias; counter 3 stops counting it.
     - medium
     - Only HIT, WALK_S1 and WALK_S2 become MISS. FAULT (010) keeps its bit 1
       because its bit 0 is clear.
     - B1 bench run ``+test=sweep`` (12 non-canonical lookups during a sweep
       with the bit set, counter 3 up by 12)
   * - 31
     - The timing views' clock-to-output arcs lack the block's 5% derates,
       about 30 ps optimistic at SS, so a chip timed against them misses
       setup and hold that the block's own timing shows.
     - high
     - The views' clock-to-output and clock-tree arcs are scaled by the
       constraints' derates after the router writes them, and each view is
       compared with the block's own timing of the same paths within 3 ps.
       Open: hold arcs of up to 50 address inputs stay up to 13.1 ps
       optimistic (a full adder's CON to SN arc that the model writer does
       not follow), listed in ``signoff/pending`` and in the Integration
       Notes, section Estimates in the views.
     - own checks ``check-views`` (every view of A0, B0 and B1),
       ``check-views-raw`` (the underated views must fail) and
       ``check-views-bad``
   * - 32
     - At 714 ps the port input paths miss by 40 to 67 ps (``cmd_data[20]``
       -49.6, ``wf_valid`` -67.1, ``lk0_req_iova[52]`` -58.5, ``cmd_valid``
       into a queue clock gate -40.1, rescaled from A0). The reference and
       the capture each carry 5% of a 277 to 660 ps tree, and hold repair
       pads the same paths with about 170 ps of buffers at FF.
     - high
     - A shallower tree of SLVT cells 100 um apart, ICGx4 SLVT clock gates
       so that the queue's gates sit nearer their leaves, port registers
       within 30 ps of the mean, and 4 ps of hold margin. Each input class
       is budgeted with its derate and hold-padding terms (Design
       Specification, section Revision C0).
     - C0 layout runs 43 (A0's tree at 714 ps, inputs -33 to -40 ps, gate
       -47.7 ps) and 45 onwards (every class met); class report per
       stage (``make c0-classes``); sign-off run 21 on run 47 with C0's ECO
       stage, which grows the clock drivers of late port register branches:
       slack +0.7 ps, port skew 26.8 ps against 35.7 ps (44.4 ps in run 20,
       before that pass)
   * - 33
     - C0 built from the frozen RTL drops B1's CONTROL bit 1, so lookups
       behind the cursor can hit during a sweep on a C0 part.
     - high
     - C0 is the frozen RTL with B1's patches, judged by B1's patched bench
       and model, which are locked; equivalence against B1's patched RTL;
       B1's crossing listed by its RTL names.
     - C0 sign-off bench, coverage and mutants at 0.714 ns (``make
       c0-bench``, ``make c0-mutants``); ``make equiv-c0``; the whole C0
       sign-off runs every bench run, the sweep phases with the bit set
       included, on the routed netlist (gatesim)
   * - 34
     - e2 to e3 sits at the limit at 714 ps. The SRAM advance helps only the
       SRAM side, and the slot side starts at the bank's slot copies, which
       A0's tree clocks last (674 ps); the copy to ``usable`` path was 754 ps
       in synthesis.
     - medium-high
     - Budgeted by startpoint. The tree asks the SRAMs for 85 ps (flag at
       110 ps, at least 30 ps at FF) and the slot copies for 25 ps of
       advance. The pre-decoded slot terms stay in reserve, unused.
     - C0 class report, classes ``e2 to e3, from SRAM read data`` and
       ``from slot copy``, at placement, tree and final; SRAM advance at SS
       and FF in the flow's report and the own measures
   * - 35
     - 833 ps was fixed in the mode files, the simulation rules, the bench
       default, ``design.json`` and the view rules, so C0 would be repaired,
       simulated and traced at 1.2 GHz and only sign-off's period check
       would say so.
     - medium
     - One revision table, ``constraints/revisions.txt``, read by every
       mode file, the bench and workload rules, the drop analysis and the
       view rules; C0's description holds 0.714 ns clocks.
     - A0's synthesized netlist and hand-off func SDC regenerated from the
       table equal release 1.1's; every C0 bench log prints ``clk 0.714
       ns``; C0's written SDC has a 714 ps ``clk``
