B0 ECO on the routed A0 layout
==============================

B0 raises the hold uncertainty to 10 ps and lowers the transition limit to
90 ps. ``make b0`` takes a copy of the routed A0 layout (``9_final.odb`` with
its DEF, netlist, SPEF and SDC) into ``build/b0/start``, runs ``eco/b0.tcl``
on it with the router under ``constraints/b0``, and streams the result to GDS
with the A0 rule. This record is of the first run, on a copy of layout run 19,
with the settings of ``tools/eco.mk`` (slew margin 5%, clock aim 90 ps, hold
margin 2 ps, setup margin 0, at most three rounds) on four threads.

What the ECO does
-----------------

- Times the A0 layout on its own SPEF under both B0 modes, with the limits
  judged with ``scan_en`` free.
- Resizes a clock buffer one step up ``CTS_BUF_LIST`` where its net has a pin
  over 90 ps. No other repair may touch a clock net.
- Repairs slew with ``repair_design``, then hold and setup in each mode only
  where they miss their margin, then slew once more.
- Legalizes with every unchanged cell locked, and destroys the wires of the
  nets whose cells were added, resized or moved or whose connections changed.
- Routes those nets again (incremental global route, detailed route), fills,
  writes the database and extracts. Another round follows while a limit or a
  slack still misses.

Cause and fix
-------------

Design review finding 9 counted 16 pins on 6 nets between 90 and 120 ps at
SS in the functional mode with ``scan_en`` held, and no hold endpoint under
10 ps. With ``scan_en`` free, as sign-off judges the limits, the A0 layout has
169 pins over 90 ps. Most are scan-enable pins of flops and clock gates (up to
105 ps), the rest are the nets of finding 9. No clock pin is over 90 ps (85.0
ps at SS is the worst, on a net driven by a clock gate, which cannot be
resized as a buffer). Hold at FF falls from 15.6 to 10.6 ps with the larger
uncertainty and stays positive, so no hold buffer was needed.

The first round added 41 buffers and resized 52 cells, and left two pins over
after extraction (a new scan-enable buffer at 104 ps and one clock gate's SE
at 106 ps). The second round resized two cells and added two buffers, and
cleared them. An earlier try let hold repair run at a 2 ps margin although hold
was met; it padded six ends that met hold narrowly, swapped a cell on the port
path from ``wf_iova[55]`` to a slower flavour and cost 8 ps of setup at SS.
Hold repair now runs only in a mode that misses its margin.

Figures
-------

The ECO's own timing, in ps, on extracted wires:

===================  ==========  ========  ========
Figure               A0, B0 SDC  Round 1   Round 2
===================  ==========  ========  ========
func setup SS        +9.96       +9.95     +9.96
func hold FF         +10.55      +8.74     +8.74
func hold SS         +28.40      +28.40    +28.40
scan_shift setup SS  +4621.98    +4621.86  +4621.86
scan_shift hold FF   +10.55      +8.74     +8.74
limit misses         169         2         0
clock pins over      0           0         0
router DRC           n/a         0         0
===================  ==========  ========  ========

What changed, from ``reports/eco_changes.rpt`` and the own check:

==============================  ===================
Figure                          Value
==============================  ===================
cells added                     43 (all slew buffers)
cells resized                   53
cells moved, removed            0, 0
touched share of A0's 91,318    0.11% (96 cells)
hold buffers added              0
nets routed again               151 (sign-off: 169)
hold-buffer area                6.17% (A0 6.18%)
SLVT share                      3.28% (A0 3.23%)
antenna violations              0
==============================  ===================

The ECO took 2 min 47 s on four threads, the GDS 35 s and the measures 25 s.

Sign-off
--------

``signoff run signoff/almandine_iotlb_b0.toml --only lock,slack,electrical,frozen,equiv -j 4``
with ``-D b0`` at the ECO's folder took 12.5 minutes and ended SIGNOFF PARTIAL
with the five groups passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
         note: this configuration includes no locked *.limits.toml, so its limits are its own
   PASS  frozen       6 of 6 items passed, 329 s
   PASS  equiv        6 of 6 items passed, 443 s
   PASS  electrical   13 of 13 items passed, 733 s
   PASS  slack        42 of 42 items passed, 735 s
   pass setup/func/SS   0.017464 ns, u_core_reset.rst$_DFF_PN1_/QN to u_bank1.u_tlb_way0.usable$_SDFF_PP0_/D
   pass slew/func/SS    0 pins over; worst rebuffer43594/A 0.08808 ns (at most 0.09)

Sign-off's hold at FF is 8.76 ps in both modes (A0 16.0 ps under its own
uncertainty), setup at SS 17.46 ps (A0 17.45 ps). Frozen gave 43 cells added,
53 resized, none moved or removed and 169 nets rerouted, with no change to the
logic, ports, pins, pin order, outline or clock tree. ``make equiv-b0``
proved the B0 netlist equal to the RTL in 21 s. The own checks
(``make b0-checks``) passed, with the SRAM clock advance at SS open as in A0
(98.5 ps, the tree is frozen).

Not checked
-----------

- The whole B0 sign-off was not run: placement, routing, antenna, the drop,
  DRC, LVS, rtl, crossings, the other timing checks and the goals (with the
  touched share) are unjudged on B0.
- The lock check reads only the locked A0 file, and notes that this
  configuration includes none, since its limits differ from A0's.
- Clock-buffer resizing has not changed a cell on this layout. Trial runs with
  the clock aim lowered to 84, 75 and 65 ps found every clock net over the aim
  driven by a clock gate (ICGx1, 20 nets at 65 ps) or by a BUFx12f, the largest
  tree buffer (6 nets), so ``replace_cell`` never ran, and whether the frozen
  clock tree takes a resized buffer is unseen.
- The A0 layout will change with the new power grid, and B0 must then be made
  again from it.

ECO on layout run 26
--------------------

``make b0 B0_START=build/pnr_r26`` ran the same ECO on the first layout with
the rebuilt grid (the flow's own figures, ``eco_figures.rpt``). Limit misses
under the B0 constraints went from 305 to 38, with setup at SS +9.6 ps and
hold at FF +8.8 ps in both modes, no cell moved or removed, 231 nets touched,
and no router or antenna violation. 34 of the 38 are clock pins of a tree node
that reached 33 leaf buffers over 100 by 110 um, which the ECO may not mend.
Layout run 30 builds the tree with cells at most 60 um apart and measures
76.6 ps of clock-path slew at SS; the ECO has not been run on it yet.

ECO on layout run 30
--------------------

``make b0 b0-measure B0_START=build/pnr_r30 B0_DIR=build/b0_r30`` ran the same
ECO on layout run 30 (commit d238ed0, the clock tree with cells at most 60 um
apart), on four threads, in about two minutes. Figures from the ECO's
``eco_figures.rpt`` and the own checks (``make b0-check b0-check-measures
b0-check-flow B0_DIR=build/b0_r30``), in ps:

===================  ==========  ========
Figure               A0, B0 SDC  Round 1
===================  ==========  ========
func setup SS        +10.54      +10.60
func hold FF         +9.48       +9.48
func hold SS         +30.17      +30.17
scan_shift setup SS  +4594.58    +4594.56
scan_shift hold FF   +9.48       +9.48
limit misses         155         0
clock pins over      0           0
router DRC           n/a         0
===================  ==========  ========

One round sufficed: 44 slew buffers added and 60 cells resized, none moved or
removed, 171 nets routed again, 104 cells touched (0.11% of A0's 93,668), no
hold buffer added (hold at FF stays +9.48 ps under the 10 ps uncertainty),
hold-buffer area 6.59% as in A0, SLVT share 2.58% (A0 2.53%), no antenna
violation. Clock-path slew is 76.53 ps at SS and 41.88 ps at FF on ``clk``,
35.15 and 22.91 ps on ``ring_clk``, so no clock buffer was resized.

Design review finding 9, recounted on layout run 30 (``measure.rpt`` of the
A0 layout, function mode at SS with ``scan_en`` held): 16 pins on 8 nets
between 90 and 120 ps (worst 102.8 ps on ``net13197``), none over 120 ps, and
no hold endpoint under 10 ps at SS or FF. With ``scan_en`` free, as sign-off
judges the limits, and the ECO's 5% margin on 90 ps, the ECO found 155 pins to
mend; after it the B0 layout has none between 90 and 120 ps, and five hold
endpoints at FF under 10 ps of slack (the 10 ps uncertainty included), all
positive.
