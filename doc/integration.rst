=================================
Almandine-IOTLB Integration Notes
=================================

Almandine-IOTLB is one flat block, ``almandine_iotlb``, of which the
processor carries eight, one per root-complex group. It is built in ASAP7
on a die of 211.464 um by 317.25 um, with its long edges west and east. The
24 ``fakeram_256x128`` SRAMs stand in four bank columns, and a band of logic
crosses the middle of the die from west to east. The core runs on ``clk``
at 1.2 GHz and the register ring on ``ring_clk``.

These notes give what the chip sees of the block and what the chip must
provide. Port widths and behaviour are in the Interface Specification.


Pins by Edge
============

The block has 824 signal pins, and its VDD and VSS pins on M9 (section
Power Grid). Each edge takes its interfaces in the order of the table, west
and east from south to north, north and south from west to east. Along an
edge with two layers the pins take the layers in turn.

.. list-table::
   :header-rows: 1
   :widths: 9 41 8 16 26

   * - edge
     - interfaces, in order
     - pins
     - layers
     - span
   * - west
     - ``lk0_rsp_``, ``lk0_req_``, ``clk``, ``rst_n``, ``lk1_req_``,
       ``lk1_rsp_``
     - 400
     - 200 on M4, 200 on M6
     - along the band, 88.2 to 144.9 um from the south edge
   * - north
     - ``wf_valid``, ``wf_ready``, ``wf_target``, ``wf_iova``, ``wf_did``,
       ``wf_pasid``, ``wf_data``, ``wf_epoch``
     - 181
     - 181 on M7
     - over the channels of banks 1 and 2, 72.7 to 87.0 um and 124.5 to
       138.8 um from the west edge
   * - east
     - ``cpl_``, ``cmd_``
     - 164
     - 82 on M4, 82 on M6
     - along the band, as on the west edge
   * - south
     - ``ring_in_``, ``ring_clk``, ``ring_rst_n``, ``ring_out_``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 79
     - 79 on M7
     - over the channels of banks 1 and 2, as on the north edge

The pin order is committed with the layout scripts, and the LEF abstract is
checked against it whenever the views are written. The abstract gives each
pin's exact place. The block's signals and power use every layer up to M9
(Design Specification, section Floorplan), and the abstract blocks each
layer in use.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - clock
     - pin
     - period
     - drives
   * - ``clk``
     - west, beside the band
     - 833 ps (1.2 GHz)
     - the core domain, the 24 SRAMs, scan chains 0 to 2
   * - ``ring_clk``
     - south
     - 4 ns
     - the ring node, the configuration registers, the ring side of the
       crossing, scan chain 3
   * - both, in ``scan_shift``
     -
     - 10 ns
     - every chain

``clk`` and ``ring_clk`` are asynchronous to each other. The block
synchronizes everything that crosses, so the chip needs no phase relation
between them. In the ``scan_shift`` mode both clocks come from the tester
at 10 ns. The block's constraints carry 25 ps of setup uncertainty and 5 ps
of hold uncertainty on both clocks (10 ps in B0), and hold every clock path
to 90 ps of transition.

Latency at the ports
--------------------

The port budgets count from the mean clock arrival at the block's
registers, not from the clock pin. Sign-off holds every port register
within 5% of the period of that mean. The chip must therefore clock the
registers that face the block at the same time, which it does by balancing
its tree to the block's clock pin with the block's insertion delay as the
pin's latency. The same holds for ``ring_clk``.

The insertion delay is not given in these notes. It is to be taken from the
clock-tree arcs of the SS and FF timing views of the layout in use (section
Hand-off Views), and it is also contained in their clock-to-output arcs.

The block was timed with every input, the clocks included, driven by
``BUFx2_ASAP7_75t_R``. The timing views were written without that driver,
so the chip counts its own clock driver once, against the pin capacitance
in the views.


Port Budgets
============

A budget is the share of its clock period that the chip's side of a port
may use. For an input it is the latest arrival at the pin after the clock
edge. For an output it is the time that the chip's path from the pin to its
register may take, setup included. Inputs and outputs of an interface have
the same share. The minimum delay is 0 on both sides, so an input may
change at the clock edge but not before it, and the chip must capture an
output with no hold requirement beyond the edge at the pin.

.. list-table::
   :header-rows: 1
   :widths: 34 9 12 9 18 18

   * - interface
     - edge
     - clock
     - share
     - function
     - scan shift
   * - ``lk0_``, ``lk1_``
     - west
     - ``clk``
     - 40%
     - 333.2 ps
     - 4 ns
   * - ``wf_``
     - north
     - ``clk``
     - 35%
     - 291.6 ps
     - 3.5 ns
   * - ``cmd_``, ``cpl_``
     - east
     - ``clk``
     - 50%
     - 416.5 ps
     - 5 ns
   * - ``ring_in_``, ``ring_out_``
     - south
     - ``ring_clk``
     - 45%
     - 1.8 ns
     - 4.5 ns
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - south
     - ``clk``
     - 50%
     - 416.5 ps
     - 5 ns
   * - ``scan_in[3]``, ``scan_out[3]``
     - south
     - ``ring_clk``
     - 50%
     - 2 ns
     - 5 ns

In ``scan_shift`` every port keeps its share of the 10 ns clocks.
``scan_en`` is held at 0 in function, so its budget applies in shift only.

The block was timed with every input driven by ``BUFx2_ASAP7_75t_R`` and
every output loaded with 4 fF. Every port but the two clocks meets a buffer
of its own at the pin. In the chip's timing the Liberty views stand in for
these budgets, which are what the block was closed against.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 15 10 20 25 30

   * - reset
     - pin
     - domain
     - minimum low
     - after release
   * - ``rst_n``
     - west
     - core, ``clk``
     - 16 ns, with both clocks running
     - the core readys rise together at most 260 ``clk`` cycles after
       ``rst_n`` rises
   * - ``ring_rst_n``
     - south
     - ring, ``ring_clk``
     - 16 ns, with both clocks running
     - ``ring_in_ready`` rises within three ``ring_clk`` cycles

Both resets are active low and may be asserted asynchronously. Each is
released through a two-flop synchronizer on its own clock, so the chip
needs no timing between a reset and the clocks. They may be asserted and
released in any order and may overlap, and each keeps its own minimum
length. The minimum lengths and the time to ready are derived in Design
Specification, section Resets.

The readys and valids fall with the reset input itself, without waiting for
a clock edge. The other port values in reset are given in Interface
Specification, section Resets at the Ports. After ``rst_n`` the block
clears its caches before any core port is ready, and the chip waits for the
readys rather than counting cycles.


Requirements on the Chip
========================

- ``rst_n`` also resets the core domain of the page-table walker.
- On ``rst_n``, every requester discards the miss responses that it still
  holds, including any not yet passed to the walker, and looks those
  addresses up again once the block is ready. A miss kept across the reset
  carries an epoch from before it, and a fill with such an epoch can be
  written after a later invalidation has completed.
- Every walk completes, with its fills on ``wf_``, within 2^31 activations
  of the miss that started it. The block compares epochs modulo 2^32.
- The walker returns the ``lkN_rsp_epoch`` of the miss unchanged on
  ``wf_epoch`` with every fill of that walk.
- Every requester takes each lookup response in the cycle it is sent. The
  block holds no response, and requesters size their credits for the hit
  bound of the Block Implementation Specification, section Function.
- Neighbours keep every ``valid`` independent of ``ready`` and hold it with
  its data until the transfer.
- The completion link's consumer raises ``cpl_ready`` without waiting for
  ``cmd_ready``.
- The ring master recovers frames that get no response, for example by a
  time-out and a retry. A frame held by the node during a ring reset is
  lost, and counter accesses while the core is in reset are answered
  RESP_ERR.
- ``scan_en`` is 0 in functional operation. During shift both resets are
  held high.


Power Grid
==========

The block's supply ends in vertical M9 straps over the whole die. They are
2 um wide with 1 um gaps, VDD and VSS alternating, so each net has a strap
every 6 um. The westmost strap is VDD, centred 3.16 um from the west edge,
and every strap runs the full height of the die. The straps are the VDD and
VSS pins of the abstract. Everything below M9 is the block's own (Design
Specification, section Power grid).

Bumps
-----

The block's drop is analysed with the following bump model, and the chip
places its pads the same way.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - model
   * - pad
     - 16 um square
   * - columns
     - 50 um apart, the first on the westmost strap (3.16, 53.16, 103.16,
       153.16 and 203.16 um from the west edge)
   * - along a column
     - VDD and VSS alternate every 25 um, VDD first at 25 um from the south
       edge (VDD at 25 to 275 um, VSS at 50 to 300 um)
   * - pads
     - 30 for each rail
   * - contact
     - every pad covers two or three straps of its own net, and sign-off
       feeds the rail at those straps under the pad

If the chip's bumps stand anywhere else, the block's drop must be analysed
again with the chip's pads.

Drop and power
--------------

The block's static IR-drop limit is 2.5% per rail, 17.5 mV of the 0.7 V
supply. Sign-off takes it at the typical corner on the workload power of the
final netlist, with 4 mW added to each SRAM (4.67 mW in C0). The limit is
the block's own share, measured from the straps under the pads, and the
chip's drop from its supply to the pads adds to it.

The grid was rebuilt after sign-off run 04 read 88.1% on VDD and 92.1% on
VSS with the bumps on only a third of the straps. On the current layouts
(layout runs 51 and 52, with the lost record), sign-off read the following
at TT on the workload. Release 1.2's layouts read 1.62% on VDD, 1.79% on
VSS and 193.1 mW for A0, B0 and B1, and 2.35% and 224.8 mW for C0.

.. list-table::
   :header-rows: 1
   :widths: 15 15 45 25

   * - revision
     - sign-off run
     - worst drop
     - power
   * - A0
     - 26
     - 1.49% (10.4 mV) on VDD, 1.83% (12.8 mV) on VSS
     - 194.7 mW
   * - B0
     - 27
     - 1.49% (10.4 mV) on VDD, 1.83% (12.8 mV) on VSS
     - 194.7 mW
   * - B1
     - 30
     - 1.49% (10.4 mV) on VDD, 1.83% (12.8 mV) on VSS
     - 194.7 mW
   * - C0
     - 29
     - 2.04% (14.3 mV) on VDD, 2.47% (17.3 mV) on VSS
     - 227.8 mW at 714 ps

The worst nodes of both rails are clock-tree leaf buffers. At 194.7 mW each
rail carries about 278 mA, of which 177.1 mW are the 24 SRAMs with the
added 4 mW each, and at 227.8 mW about 325 mA. The power figures are
estimates, because the SRAM's power comes from its typical-only view.


Scan
====

With ``scan_en`` high, every flop shifts except the four of the two reset
synchronizers, no SRAM is written or read, and every clock gate is open.
Both clocks run at 10 ns from the tester, both resets are held high, and
the outputs carry shift data (Interface Specification, section Scan).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - chain
     - input
     - output
     - clock
     - flops
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 3,768
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 3,768
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 3,769
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``ring_clk``
     - 170

The flop counts are those of the release 1.1 layout, and include the 80
spare flops (78 on ``clk``, 2 on ``ring_clk``). The chains are stitched by
location after global placement and again in clock-leaf order once the tree
is built, so their order belongs to each layout and is read from its routed
netlist. The core chains are balanced, and no chain ends on the first stage
of a synchronizer. ``scan_out`` is 0 in the RTL and is driven by the chains
only in the routed netlist.

``scan_en`` is a static input with its own buffer tree. The budgets of the
scan pins are in section Port Budgets. The timing views are of function
mode only, so shift timing is given by the ``scan_shift`` SDC view with the
routed netlist and the SPEF.


Hand-off Views
==============

``make handoff`` writes the A0 views of the routed layout in ``build/pnr``
into the layout's ``handoff`` folder. ``make handoff-b0`` writes the B0
views of the ECO's layout in ``build/b0`` with the B0 constraints, ``make
handoff-b1`` the B1 views of ``build/b1`` with the same constraints, and
``make handoff-c0`` the C0 views of ``build/c0/pnr`` with the C0
constraints. Another routed folder is taken with ``make handoff LAYOUT=DIR
STEPPING=B0`` (or ``A0``, ``B1``, ``C0``). The targets take the layout as
it stands and rebuild none of it. Each set comes with a README that records
the layout and revision it was written from, with the revision's clock
period from the revision table (``constraints/revisions.txt``). The cell and
the files are named ``almandine_iotlb`` in every revision.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - view
     - file
     - contents
   * - GDS
     - ``almandine_iotlb.gds``
     - the layout, with the SRAMs as empty cells that the chip fills with
       the macro's own layout
   * - LEF abstract
     - ``almandine_iotlb.lef``
     - signal pins, VDD and VSS on M9, every layer in use blocked
   * - Liberty SS
     - ``almandine_iotlb_ss.lib``
     - SS, 0.63 V, 100 C, function mode
   * - Liberty TT
     - ``almandine_iotlb_tt.lib``
     - TT, 0.70 V, 25 C, function mode
   * - Liberty FF
     - ``almandine_iotlb_ff.lib``
     - FF, 0.77 V, 0 C, function mode
   * - routed Verilog
     - ``almandine_iotlb.v``
     - the routed netlist, without supply connections
   * - SPEF
     - ``almandine_iotlb.spef``
     - the extracted wires, one file for every corner
   * - SDC, function
     - ``almandine_iotlb_func.sdc``
     - the function mode's constraints
   * - SDC, scan shift
     - ``almandine_iotlb_scan_shift.sdc``
     - the shift mode's constraints

Each timing view is written by the router in a session of its own, with
only that corner's libraries, the extracted wires and the function mode's
constraints with clocks propagated. Those constraints are a copy without
``set_driving_cell``, so that the clock port's driver is not counted into
every arc. The SDC views keep the drivers. They are the mode constraints as
the router read them behind the clock tree, with the port budgets referred
to the register nearest the mean clock arrival at SS and FF.

Corrections and checks
----------------------

The router's model writer leaves two kinds of arc wrong, and both are
mended after it:

- The clock-to-output and clock-tree arcs are written without the block's
  derates. They are scaled by them (``scripts/derate_view.py``), since every
  cell and net on them, clock tree included, carries the same 5%. The early
  arcs are the groups with an ``sdf_cond``.
- The writer does not follow a full adder's arc from its CON output to its
  SN output, so it misses the earliest paths of some address inputs. Every
  setup and hold table is therefore moved by one constant
  (``scripts/align_view.py``), so that at ideal port transitions it equals
  the block's own timing of the same paths at the same corner. The shape of
  the table over the transitions stays the writer's.

The block's own timing (the reference) is written by the router in a
session of its own for each corner, with the libraries, wires and
constraints of the view's session, and with the clock uncertainty left out.
``make check-views``, run by ``make handoff``, compares every port arc of
each view with it: setup and hold, latest and earliest clock-to-output, and
the latest and earliest clock arrival at the registers, at the SDC's 4 fF
output load plus the pin's own capacitance. No arc may differ by more than
3 ps either way. The comparison is made twice, at ideal port transitions
and with 40 ps at every port, clocks included. The setup and hold arcs
agree at ideal transitions by construction, so the second comparison is the
one that tests the alignment. ``make check-views-raw`` must see the views as
the router wrote them fail, and records the derated views before the
alignment. ``make check-views-bad`` runs small bad views, which must fail,
among them a view with optimistic hold arcs and one whose hold arcs are
optimistic at 40 ps only.

The table gives the hold and setup arcs of the release 1.1 layouts
(``build/pnr``, ``build/b0`` and ``build/b1``) as view minus block. Before
is the release build's views, and after is the views that ``make handoff``
wrote with the alignment from copies of the same layouts. A negative hold or
setup difference is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - revision, corner
     - arcs over 3 ps before (hold, setup)
     - hold before (ps)
     - setup before (ps)
     - hold after, 40 ps (ps)
     - setup after, 40 ps (ps)
   * - A0, SS
     - 50, 3
     - -13.07 to +0.01
     - -0.01 to +4.50
     - -0.25 to +0.03
     - -1.20 to -0.01
   * - A0, TT
     - 38, 0
     - -8.04 to +0.00
     - -0.01 to +1.40
     - -0.37 to +0.03
     - -1.21 to -0.01
   * - A0, FF
     - 24, 0
     - -6.22 to +0.00
     - -0.01 to +0.91
     - -0.15 to +0.02
     - -1.22 to -0.01
   * - B0, SS
     - 50, 3
     - -13.07 to +0.01
     - -0.01 to +4.50
     - -0.25 to +0.03
     - -1.20 to -0.01
   * - B0, TT
     - 38, 0
     - -8.04 to +0.01
     - -0.01 to +1.40
     - -0.38 to +0.03
     - -1.21 to -0.01
   * - B0, FF
     - 24, 0
     - -6.22 to +0.00
     - -0.01 to +0.91
     - -0.16 to +0.02
     - -1.22 to -0.02
   * - B1, SS
     - 50, 3
     - -13.07 to +0.01
     - -0.01 to +4.50
     - -0.24 to +0.04
     - -1.20 to -0.01
   * - B1, TT
     - 38, 0
     - -8.04 to +0.00
     - -0.01 to +1.41
     - -0.37 to +0.05
     - -1.20 to -0.01
   * - B1, FF
     - 24, 0
     - -6.22 to +0.01
     - -0.01 to +0.91
     - -0.15 to +0.02
     - -1.22 to -0.02

The 1,032 hold and 1,032 setup arcs of each view were compared. Before the
alignment, every hold arc over the tolerance was on ``lk0_req_iova``,
``lk1_req_iova`` or ``wf_iova``, and the three setup arcs were
``ring_in_data`` bits 5, 7 and 20. After it, the setup and hold arcs agree
with the block within 0.01 ps at ideal transitions, and the largest
difference at 40 ps is a setup arc 1.22 ps optimistic, which the views
before the alignment had as well. The clock-to-output arcs stayed within
1.6 ps and the clock-tree arcs within 0.01 ps at both transitions. The
views before the alignment fail the comparison at 40 ps too, with as many
arcs over the tolerance as at ideal transitions.

Estimates in the views
----------------------

- The SRAM has a typical-only timing model. Every corner uses it with a
  derate of 10% each way, so the arcs through the SRAMs are estimates at
  every corner.
- Every arc carries the block's own derates (5% on cells and nets, late
  and early, and 10% on the SRAMs). Transitions are not derated. The chip
  adds no derate of its own to the views' arcs.
- The arcs are compared at two port transitions only. Elsewhere in a setup
  or hold table, the writer's shape, moved by its difference at ideal
  transitions, is assumed to hold.
- One SPEF serves SS, TT and FF, because the platform's extraction rules
  hold one process model. Sign-off also extracts with a single set.
- ``scan_en`` has no arcs, because the function mode holds it low. The
  inputs that drive only their port buffer, which are the unused bits of
  ``lkN_req_iova``, ``wf_iova`` and ``cmd_data``, have none either.
- The resets ``rst_n`` and ``ring_rst_n`` are timed in the block under a
  maximum delay from an unclocked port, so their arcs are not compared.


B0 Stepping
===========

B0 changes two constraints. Its mode constraints set the stepping to B0 and
then read A0's, so every other constraint is the same.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum transition
     - 120 ps
     - 90 ps
   * - clock-path transition
     - 90 ps
     - 90 ps
   * - cells the ECO may touch
     -
     - at most 3% of A0's
   * - views
     - ``make handoff``
     - ``make handoff-b0``

The B0 ECO starts from the routed A0 layout. It may resize clock buffers
but touch no other cell of the clock tree, and it adds or resizes cells
elsewhere where a limit or a slack misses. Sign-off keeps the logic, the
ports, the pins, the pin order, the outline and the clock tree as they are
in A0, so the abstract and the pin plan carry over, and the chip takes the
B0 GDS, netlist, SPEF, Liberty and SDC views in place of A0's. On the
release 1.1 layout (layout run 40) the ECO touched 95 cells (0.10%: 40
buffers added, 55 cells resized, none moved) and added no hold buffer, and
B0's whole sign-off (sign-off run 11) passed with 10.4 ps of setup at SS
and 7.3 ps of hold at FF under the 10 ps uncertainty (record Spare cells
and revision B1).


Spare Cells
===========

A0, and so B0 and B1, carry 80 groups of spare cells, every instance named
``spare_*`` (Design Specification, section Spare cells). Unused spares have
their inputs tied low and their outputs open, and each spare flop is on its
domain's scan chain with D tied low. They add nothing that the chip sees at
the ports, but they appear in the routed netlists, the SPEF and the GDS.


B1 Stepping
===========

B1 is B0 with the sweep miss of the Interface Specification (section Sweep
Miss), made by metal only from spare cells. Its limits and constraints are
B0's, and it keeps B0's cells, fill, ports, pins, pin order, outline and clock
tree, so B0's abstract and pin plan carry over. The chip takes the B1 GDS,
netlist, SPEF, Liberty and SDC views (``make handoff-b1``) in place of B0's.

For the chip, B1 differs from B0 in two ways:

- CONTROL bit 1 (``sweep_miss``) reads and writes. It resets to 0, so B1
  answers as B0 until software sets it.
- While it is set, a MISS may carry the tag, epoch and data of the hit it
  replaces. Requesters must not use the data of a MISS.

C0 Speed Grade
==============

C0 is the 1.4 GHz part. It is laid out afresh, but it keeps A0's outline,
ports, pins, pin order and abstract pin plan, so it takes A0's place in the
processor's floorplan unchanged. Its function and registers are B1's,
CONTROL bit 1 included. The chip takes C0's own GDS, netlist, SPEF, Liberty
and SDC views (``make handoff-c0``).

For the chip, C0 differs from A0 and B1 in these ways:

- ``clk`` runs at 714 ps. Every port budget keeps its share of the period:
  lookup 286 ps, walker fill 250 ps, command and completion 357 ps. The
  ring and scan clocks are unchanged.
- The hold uncertainty is 10 ps and the transition limit 90 ps, as in B0
  and B1.
- The tree is shallower than A0's, so the insertion delay that the chip
  balances against is smaller. It is to be taken from C0's own views, never
  from A0's.
- The SRAMs are budgeted at 4.67 mW each (4 mW at 1.2 GHz scaled by
  frequency), and the drop limit of 2.5% per rail holds at that power.
