Runs 04 to 11: fill pins, port buffers and the clock tree
==========================================================

Run 03 left four kinds of miss: setup on ``wf_valid`` into the fill port's
skid buffer (168 um of wire over the TLB stacks, where no repeater can
stand), clock-tree pins up to 107 ps against the 90 ps that B0 needs, 145
inputs with no buffer, and the M7 width rule on the SRAM grid's via stacks.
All runs below start from the same netlist and differ in the flow only. Each
took about four minutes from floorplan to the final report on eight threads.

Changes kept
------------

- North and south pins now stand over channels 1 and 2 instead of over the
  stacks of banks 1 and 2, so the fill wires come down through rows that take
  repeaters (design review, finding 11).
- Every input meets a buffer first (``buffer_ports -inputs``, then a check
  that inserts one where an input still reaches logic directly).
- The SRAM grid's M4 to M8 connections take five via columns at a 110 nm
  pitch. Eight columns gave M7 pads 0.83 um wide against the rule's 0.64 um,
  and five at 114 nm gave M5 pads of 0.48 um, an even multiple of the minimum
  width (below).
- Every port but the clocks keeps a don't-touch buffer from the tree stage on,
  and repair runs with ``scan_en`` free of its case analysis (runs 12 to 19).
- The SDC limits clock-path slew to 90 ps. The tree aims at 80 ps, its cells
  stand at most 100 um apart, and after global routing every clock net with a
  load over the aim gets a buffer at the centre of those loads.
- The CTS rounds measure the port registers against the mean clock arrival at
  the slow corner and may ask the tree to move them. They stayed within 17 ps
  of the mean, so no request was made.

Runs
----

====  ==================================================  ======  =====  =====================================
Run   Change                                              WNS     Hold   Clock slew and SRAM advance
====  ==================================================  ======  =====  =====================================
03    before                                              -13.8   +14.8  5 pins 95 to 107 ps
04    pins in channels, input buffers, skew bound 40 ps   -71.5   +15.3  leaf inputs up to 294 ps
05    no skew bound, tree cells 60 um apart               -28.2   +12.9  8 pins, up to 86 ps (aim 75)
06    tree cells 100 um apart, aim 80 ps                  +32.7   +13.1  one net, 4 pins 92 to 100 ps
07    tree cells 80 um apart                              -9.2    +13.6  up to 105 ps, 15 SRAMs over 90 at SS
08    run 06 with a clock-net split after the tree        +32.7   +13.1  as run 06 (nothing over the aim then)
09    split after global routing instead                  +42.7   +13.1  none over 80 ps, 3 SRAMs 91 to 98 at SS
10    run 09 with a delay buffer in over-advanced leaves  +17.5   +13.1  6 SRAMs under 30 ps at FF
11    the same, buffer placed at the SRAM pin             +28.3   +13.1  6 SRAMs under 30 ps at FF
====  ==================================================  ======  =====  =====================================

WNS and hold are the flow's own figures on extracted wires (slow corner for
setup, the worse corner for hold), in ps.

Causes
------

- Run 04's ``-max_skew 40`` made the tree builder add levels (latency 299 to
  387 ps after the tree, against 199 to 288 in run 03) and left long trunk
  nets. The lookup port registers came out 56 ps before the mean arrival, and
  hold repair put four buffers on input paths, which cost the setup miss.
- Run 05's 60 um spacing cured the slew but deepened the tree to 16 levels.
  Registers on the deep trunk sat 88 ps before the mean at SS and 32 ps after
  it at FF, so hold repair padded paths that setup then missed.
- Run 05's first port measure counted clock gates, whose enables end port
  paths too. They arrive about 100 ps before the registers, which is why it
  read 104 ps. Only registers count now.
- Runs 06 and 08 left one net (``clknet_5_5__f_clk``), a BUFx12f driving nine
  leaf buffers over 67 x 98 um, at 100 ps. Its slew was under the aim on the
  placement's estimate and over it on the global routes, so the split moved to
  the global-route stage (run 09).
- Runs 10 and 11 delayed the three SRAMs of bank 3 that run 09 left 91 to 98
  ps ahead at SS. The later repairs merged the SRAMs' own leaf buffers away and
  fed the new buffers from a trunk net far away, which took about 90 ps of
  advance. The delay was taken out again.

Left open
---------

- The SRAM clock advance stays over the flow's own 90 ps bound at SS for
  some SRAMs (run 09: three in bank 3, 91 to 98 ps; run 19: ten, up to 98
  ps, with at least 34.8 ps at FF). The bound keeps the flops-to-SRAM paths
  from losing more than the plan allowed, and setup is met, so the item
  stands in ``signoff/pending`` as ``sram_clock_advance``.
- The power grid drops far beyond 2.5% (see the README). The layout runs did
  not change the M9 straps.

Sign-off run 03 on run 09's layout
----------------------------------

The whole run (``signoff run signoff/almandine_iotlb.toml -j 8 --record``, 52
minutes) passed 23 checks, among them slack in every mode and corner (setup
+41.4 ps, hold +12.8 ps) and clocks (port skew within 5% of the period). It
failed on pending rows that no longer failed (setup, port skew, M7.W.2,
record) and on:

.. code-block:: text

   OPEN  electrical  slew/func/SS: 1120 pins over; worst load_slew45591/A 0.3841 ns (at most 0.12),
                     u_bank1.u_nwc_way1.u_clock_gate.u_icg/SE 0.3839 ns
                     port_buffers: 3 ports meet logic with no buffer or pad between:
                     cmd_valid, ring_in_ready, ring_out_valid
   FAIL  drc         rule/M5.W.3: 70 of 'M5 horizontal width may not be an even integer
                     multiple of its minimum width' at (166.35, 147.28) and 67 more
   OPEN  ir          drop/VDD: 87.809 % (at most 2.5); drop/VSS: 92.115 %

- The slew misses are the scan enable's tree. The functional SDC holds
  ``scan_en`` by case analysis, so repair treated its nets as constant and
  left a tree of INVx1 cells behind; sign-off reads their slew in both modes.
- Repairs had merged the buffer of ``cmd_valid`` into an AND gate, and the
  outputs ``ring_in_ready`` and ``ring_out_valid`` come from gates that fall
  with the reset input.
- Five via columns at a 114 nm pitch make M5 pads 0.48 um wide, 20 times the
  24 nm minimum width.

Runs 12 to 19
-------------

====  ==================================================  ======  =====  =====================================
Run   Change                                              WNS     Hold   Clock slew and SRAM advance
====  ==================================================  ======  =====  =====================================
12    output buffers, don't-touch port buffers and        -90.2   +16.3  hold buffers on the fill inputs
      scan_en repair, all before placement
13    run 09's placement; port buffers and scan_en        +24.6   +12.9  none over 80 ps, 3 SRAMs 90 to 97 at SS
      repair from the tree stage on
14    SRAM grid at four via columns                       -0.7    +14.8  6 pins 82 to 87 ps, 12 SRAMs up to 130 ps
15    setup repair before hold on extracted wires         -0.7    +14.8  as run 14
16    the same with a 10 ps margin                        -0.7    +14.8  as run 14
17    five columns at a 110 nm pitch, hold then setup     +16.3   +15.7  ICG outputs to 100 ps, 10 SRAMs to 101
18    three columns at 114 nm (side by side with 17)      +9.6    +14.1  16 pins over 80 ps, SRAMs to 138 ps
19    run 17 with a buffer beside a clock gate too weak   +10.0   +15.6  at most 85 ps, 10 SRAMs 91 to 98 at SS
      for its wire
====  ==================================================  ======  =====  =====================================

- Run 12 moved the port buffers and the scan enable repair ahead of the
  tree. The tree then came out with the fill port's registers 77 ps after
  the mean arrival at FF but on it at SS, and hold repair padded the fill
  inputs by up to 230 ps. From run 13 on, these steps follow the tree.
- Any change to the grid changes the placement (runs 13 and 14 differ only
  in the via columns), and with it the tree. Runs 14 to 18 show how far the
  result moves: WNS from -0.7 to +16.3 ps and the largest SRAM advance at SS
  from 98 to 138 ps.
- In runs 15 and 16 the setup repair found nothing to do, because the
  endpoint that later missed met timing before hold repair put two buffers
  on its path. Setup is now repaired after hold.
- Run 17's clock misses were ICGx1 outputs driving long wires to the root of
  their gated trees, which a buffer at the far loads cannot mend. A clock
  driver whose own slew is over the aim now gets a BUFx12f beside it.

Run 19 is the layout judged by sign-off run 04.
