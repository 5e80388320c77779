Spare cells and revision B1
===========================

Release 1.1 puts spare-cell groups into the A0 layout and makes revision B1
from B0's routed layout by metal only. This record covers layout runs 32 to
38, the B1 ECO on them, and the release run on a clean checkout.

Spare groups in A0 (layout run 32)
----------------------------------

The flow places 80 groups of 14 cells after the first global placement
(Design Specification, section Spare cells): 30 in the band, 4 in the south
and 8 in the north part of each channel, and 2 on ``ring_clk`` beside the
ring node. Before the whole run, sign-off's logic and structure checks ran on
this layout with their own output folder:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  rtl          6 of 6 items passed

No item or note named a spare cell, so the configurations carry no allowance
for them (review row 27). The flow's own figures beside layout run 31:

======================  ===========  ===========
Figure                  Run 31       Run 32
======================  ===========  ===========
setup at SS             +10.5 ps     +9.0 ps
hold                    +14.5 ps     +14.6 ps
global-route overflow   30 tracks    9 tracks
router DRC              0            0
hold-buffer area        6.59%        8.80%
======================  ===========  ===========

The hold-buffer area missed its 7% limit. The tree's second round came out
deeper than in run 31 (latency 448 to 535 ps at SS against 330 to 418), and
the hold buffers grew from 9,660 to 13,540. By their loads, 9,687 of them
pad shift paths into SI (7,452 in run 31) and 2,244 functional D pins (1,335).
The shift-mode hold repair in the tree stage alone added 4,182 buffers.

Three trials on run 32's placement changed the tree rounds, to see whether
the tree's depth was the cause:

=====================================================  ============  ================
Trial                                                  hold buffers  note
=====================================================  ============  ================
run 33: stop after the first round                     8.32%         381 to 462 ps
run 34: no SRAM advance request, rounds as before      7.99%         394 to 476 ps
run 35: no request, first round only                   n/a           7 SRAMs short of
                                                                     their advance
=====================================================  ============  ================

None came under 7%, so the tree's depth was not the main cause. The chains
are stitched by location before the tree exists, and about half of the
shift paths ran between two leaves, where they see the skew of two branches.
Run 36 stitches the chains again in clock-leaf order once the tree is built
(Design Specification, section Scan Shift): the tree stage's shift-mode
hold repair then found 4 endpoints and added 2 buffers, and the layout's hold
buffers fell to 4,626 (3.21%). The scan shift simulation passed on all four
chains, and both of its bad inputs were caught.

B0's ECO on run 36 left three pins over 90 ps after three rounds, all on
``lk1_rsp_valid``: the port at 90.96 ps, driven by a BUFx2 that the flow had
inserted as the port's buffer 39 um from the pin and kept from every repair,
with the event counters' load on the same net. B0 may not resize a kept
buffer, so run 37 gives an output that lacks a buffer a BUFx4f instead. B0's
ECO then met every limit in one round, and the B1 ECO too.

The equivalence proof of run 37's routed netlist (``make equiv``) then failed:
the netlists differed at an SRAM data pin 548 cycles into the witness, with
``cmd_ready`` and ``cpl_valid`` among the suspects. The restitch had followed
the path from ``scan_out[2]`` back to the old last flop and moved the input of
the cell nearest that flop. Repair had built that path from an inverter tree
that also fed functional loads, so they read the new last flop. Run 39 moves
only the part of the path that feeds nothing else.

Run 38 is ``make signoff`` on a clean checkout of b85499a, which held run 37's
flow (the same DEF). It was stopped after A0's crossings check failed:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
     fail synchroniser/u_counters.u_handshake.ack: u_core_reset.rst to
     u_ring.u_core_reset_sync.stage: stage 1 of 2 (u_ring.u_core_reset_sync.stage)
     must feed one flip-flop of its own clock and nothing else, and feeds
     scan_out[3], u_ring.u_core_reset_sync.q

Chain 3 ended on that first stage. The flow's test for a first stage looked
three cells into the D cone for a scan flop of the other clock, and missed
both the reset synchronizer's flop, which has no scan twin, and the repair
buffers on the reset net. After the tree it now looks eight cells deep and
takes any register by its own clock. On run 39 sign-off's ``crossings`` and
``equiv`` (``--only``) passed, ``make equiv`` proved the netlist equal to the
RTL, and the scan shift simulation passed on all four chains.

Layout run 40 is the release run's A0 layout, on a clean checkout of
4de8929.

=============================  ========  ========  ========  ========
Figure                         Run 36    Run 37    Run 39    Run 40
=============================  ========  ========  ========  ========
setup at SS                    +9.7 ps   +7.9 ps   +9.9 ps   +9.9 ps
hold                           +12.1 ps  +12.9 ps  +12.3 ps  +12.3 ps
global-route overflow          10        11        26        26
router DRC                     0         0         0         0
hold-buffer area               3.21%     3.21%     3.34%     3.34%
B0 ECO pins over 90 ps         3         0         0         0
equivalence (``make equiv``)   not run   differs   proved
=============================  ========  ========  ========  ========

Run 40's ``9_final.def`` has the same MD5 sum as run 39's (93b12ac1...). The
overflow moved from 11 to 26 tracks between runs 37 and 39 with the chain
order alone, under the 30 tracks of layout run 31 that the pending list
holds.

Spare census of run 36 (``make check-spares``): 80 groups, all complete,
tied, fixed and clocked from a clock port; 119.0 um2, 0.98% of the standard
cells; the farthest site 16.6 um from a group (bank 2), against 30 um; both
``ring_clk`` groups within 15 um of the ring node. Every spare flop's clock
reaches ``clk`` or ``ring_clk`` through 19 to 21 buffers and no clock gate.

Usable spare gates by region
----------------------------

Counted on the A0 layout before the B1 patch was written. Each group holds
1 scan flop, 3 inverters (one INVx2), 1 BUFx4f, 2 NAND2, 2 NOR2, 1 AOI22,
1 OAI22 and 1 XOR2.

==========================  ======  =====  =========  ===========  ==========
Region                      groups  flops  inverters  NAND2, NOR2  AOI22, OAI22
==========================  ======  =====  =========  ===========  ==========
band                        30      30     90         60, 60       30, 30
each channel, south         4       4      12         8, 8         4, 4
each channel, north         8       8      24         16, 16       8, 8
ring node (``ring_clk``)    2       2      6          4, 4         2, 2
==========================  ======  =====  =========  ===========  ==========

B1 needs one ring-domain flop and nine gates beside the ring node, and at
each lookup port an inverter and a NOR2 or AOI22 for every status bit, so
the change was placed at the ports' response registers and not in the
bank's hit loop (review row 28).

The B1 ECO
----------

The ECO was written and tried on B0's ECO of run 32, then of run 37. Each
try was judged by the ECO's own timing on extracted wires under B0's
constraints, with the limits taken with ``scan_en`` free:

=====================================================================  ======  =========
Try on run 32's B0 (cause of the misses that remained)                  misses  setup SS
=====================================================================  ======  =========
first plan: spare flops' QN and an INVx1 drive wires up to 150 um       34      +5.45 ps
own buffer after each spare flop, repeaters, one group per port         7       +8.91 ps
inverter pairs of INVx1 as repeaters over 42 um                         9       +8.91 ps
e3 and e4 beside the ports; taps lengthen lk1's bit 0 status wire       3       +2.26 ps
bits rebuilt in separate groups; a branch on lk0's bit 0 status wire    3       +8.72 ps
status gates toward the wire's driver; an AOI22 drives 34 um            6       -22.86 ps
status gates beside each register, bit 0 copied by an INVx2            0       +8.71 ps
=====================================================================  ======  =========

The last plan left no miss on run 37's B0 (+7.91 ps at SS) and on run 39's
(+9.88 ps).

On run 39's B0, which is the release run's layout, the plan uses 62 cells
in 20 groups: 5 scan flops, 11 INVx1, 2 INVx2, 19 BUFx4f, 6 NAND2, 11 NOR2,
3 AOI22, 2 OAI22 and 3 TIEHI. No XOR2 is used.

=======  ================  ==================================================
Group    place (um)        use
=======  ================  ==================================================
g00      80, 9 (ring)      CONTROL bit 1, its write select and ring reset,
                           the read of bit 1 into ``response_payload[1]``
g52      80, 13            synchronizer first stage, core reset, buffer
g53      80, 34            synchronizer second stage, core reset, buffer
g55,     81, 76; 75, 96;   repeaters of the synchronized bit to e3
g05, g03 34, 96
g60,     126, 241;         any slot active (four NAND2, two NOR2, an OAI22),
g59      126, 221          buffers
g58,     127, 200; 127,    repeaters of any slot active to e3
g56,     157; 117, 137;
g27,     75, 137; 33, 137
g25, g23
g13      33, 116           ``sweep_miss_e3`` and its NOR2, buffer
g12      14, 116           ``sweep_miss_e4``, the force's inverter and root
                           buffer
g42      28, 55            lk0 status bit 0, bit 0 copy for bit 1, force
                           buffer
g43      28, 75            lk0 status bit 1, force buffer
g32      28, 157           lk0 status bit 2, lk1 status bit 0 and its copy,
                           force buffer
g23      33, 137           lk1 status bits 1 and 2
g02, g22 15, 96; 15, 137   repeaters of the force
=======  ================  ==================================================

The ECO touched 106 nets, and the router wired 110 again (4 neighbours
moved). The changed layers are M1 to M7 and V1 to V6 (106 nets on M1, 107
on M2, 93 on M3, 56 on M4, 43 on M5, 26 on M6, 15 on M7). No cell was added,
removed, moved or resized, the router left no DRC violation, and the ECO's
antenna check found none.

Sign-off's ``[frozen]`` table lists under ``layers`` the layers that must
stay as they are (its example holds a layer's wires, vias and fill). With the
changed layers listed there, the check failed each of them on a trial run,
so B1's configuration lists the unchanged layers V0, V7, M8, V8 and M9, and
the ECO's layer report names the changed ones.

Timing before and after, the ECO's own figures in ps:

=====================  ========  ========
Figure                 B0        B1
=====================  ========  ========
func setup SS          +9.89     +9.88
func hold FF           +7.33     +7.33
scan_shift setup SS    +4587.5   +4587.3
scan_shift hold FF     +7.33     +7.33
limit misses           0         0
=====================  ========  ========

The paths through the active bits' QN, which now also feed the spare NAND2s,
into the lookup ports' skid registers keep 14.3 ps at SS. The worst hold through a new cell is 20.6 ps at FF, and the crossing
from the CONTROL flop into the first synchronizer stage has 674 ps of slack
against its 833 ps bound.

Release 1.1: make signoff on a clean checkout
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit
4de8929 with an empty build folder, on eight sign-off jobs. It synthesized
the RTL, built layout run 40, ran A0's whole sign-off (sign-off run 10) and
the own checks, the B0 ECO with its sign-off (sign-off run 11) and checks,
the B1 synthesis and ECO with its sign-off (sign-off run 12) and checks, and
the hand-off views of all three. The release runs (``--release``) were not
run.

A0, sign-off run 10: SIGNOFF PASS, 28 checks passed; frozen, antenna,
rebuilt, levels, faults and record were not applicable (record wrote 19
figures). It took about an hour.

.. code-block:: text

   slack setup/func/SS  0.010759 ns (at least 0), cmd_data[20] to u_queue.gen_entry[6].word[20]$_SDFF_PP0_/D
   slack hold/func/FF  0.012314 ns (at least 0), u_sweep.reads_done[7]$_SDFF_PP0_/QN to u_sweep.cursor[24]$_SDFFE_PP0P_/SI
   clocks port_skew/func/SS/clk  0.020982 ns (at most 0.04165); 0 of 2491 port registers over
   clocks slew/func/TT  31.434 ps (at most 60); 0 of 11479 pins over
   electrical slew/func/SS  0 pins over; worst u_sweep.gen_slot[0].u_gate.u_icg/SE 0.1139 ns (at most 0.12)
   ir drop/VDD  1.6174 % (at most 2.5), 11.3 mV at clkbuf_leaf_45_clk (124.146, 314.55)
   ir drop/VSS  1.793 % (at most 2.5), 12.6 mV at clkbuf_leaf_45_clk (124.146, 314.28)
   power total  193.1 mW on the run test=workload,seed=1, mode func, corner TT
   lvs opens  0 of 93308 nets open
   mutants all  90 % (at least 85), 27 of 30 caught
   mutants control  100 % (at least 70), 20 of 20 caught

No item or note of the run named a spare cell. The drc deck ran on 141 of the
die's 704 windows. A0's own checks passed: hold-buffer area 3.34% in 4,931
buffers, SLVT share 6.74% of 90,533 cells, SRAM clock advance 37.8 ps at FF,
clock-path slew 73.6 ps at SS, the own drop 1.83% (VDD) and 2.07% (VSS), the
spare census (0.99% of cell area, farthest site 16.6 um) and the spare
clocks, the scan shift simulation on all four chains with both of its
breaks caught, and every bad input of the own checks; the overflow (26
tracks) is shown open as listed.

B0, sign-off run 11: SIGNOFF PASS, 29 checks passed (frozen and
touched_share included); antenna, rebuilt, levels, faults and record were
not applicable (record wrote 20 figures). The ECO ran two rounds (one SE pin
of a slot's clock gate at 90.57 ps after the first) and touched 95 cells, 40
added and 55 resized, 0.10% of A0's 90,533; it added no hold buffer.

.. code-block:: text

   slack setup/func/SS  0.010436 ns (at least 0), cmd_data[20] to u_queue.gen_entry[6].word[20]$_SDFF_PP0_/D
   slack hold/func/FF  0.007314 ns (at least 0), u_sweep.reads_done[7]$_SDFF_PP0_/QN to u_sweep.cursor[24]$_SDFFE_PP0P_/SI
   electrical slew/func/SS  0 pins over; worst rebuffer40396/A 0.0871 ns (at most 0.09)
   frozen logic  0 changes
   frozen clock_tree  0 changes
   goals touched_share  0.0010493 (at most 0.03)

B0's own checks passed (95 cells touched, macros unchanged, hold-buffer area
3.34%, clock-path slew 73.6 ps at SS, SLVT 6.79%, no pin between 90 and 120
ps, two hold endpoints under 10 ps at FF and none negative), and ``make
equiv-b0`` proved the B0 netlist equivalent to the RTL.

B1, sign-off run 12: SIGNOFF PASS, 29 checks passed (frozen and goals included); antenna,
rebuilt, levels, faults and record were not applicable. The B1 ECO on B0 gave the same DEF as on run
39's B0 (62 spare cells in 20 groups, 106 nets touched, no cell changed, no
router DRC, setup +9.88 ps and hold +7.33 ps in its own timing). The patched
copy was synthesized to 55,608 cells with the five new registers kept by
name. Sign-off's bench, coverage and mutants ran on the patched RTL and
bench, its equivalence checks compared B1's netlist with that synthesis and
the patched RTL, and its frozen check compared B1 with B0's routed DEF.

.. code-block:: text

   slack setup/func/SS  0.01 ns (at least 0), cmd_data[20] to u_queue.gen_entry[6].word[20]$_SDFF_PP0_/D
   slack hold/func/FF  0.007314 ns (at least 0), u_sweep.reads_done[7]$_SDFF_PP0_/QN to u_sweep.cursor[24]$_SDFFE_PP0P_/SI
   electrical slew/func/SS  0 pins over; worst spare_g59_nand1/A 0.08718 ns (at most 0.09)
   frozen base_layers  0 changes
   goals nets_rerouted  110 (at most 150)
   coverage branches  99.606 % (at least 90), 253 of 254 covered
   mutants all  90 % (at least 85), 27 of 30 caught
   mutants control  100 % (at least 70), 20 of 20 caught

Sign-off's ``cells_added`` figure for B1 reads 3 while ``base_layers`` found
no change and the ECO's own check found every cell with its master and place.
B1 connects three TIEHI cells that had no connection in B0, which matches
the count, but how the figure counts them was not traced. No goal bounds
that figure.

B1's own checks passed: clock-path slew 73.7 ps at SS, SRAM advance 37.8 ps
at FF, every net over the SRAMs under 90 ps, no router DRC or antenna
violation, and every spare flop's clock free of clock gates. The release
run went on to write the hand-off views; those of B1 had not finished when
this record was written.

What cells_added counts
-----------------------

B1's release run (sign-off run 17) reads ``cells_added`` as 3, as run 12
did. The frozen check does not take this figure from the layout's instance
list. It counts a cell only when at least one of its pins is on a net, and
leaves out physical cells (fill, taps and decaps). A cell that hangs on no
net in the start netlist is therefore missing from the start's count, and
reads as added once the ECO wires it.

The instance lists that the check wrote for B0 and B1 (586,605 instances
each, with master, place and orientation) are identical, and the COMPONENTS
sections of B0's and B1's ``9_final.def`` have the same MD5 sum
(e73bc9e8...). In the check's netlists, exactly three cells go from no
connection in B0 to a connection in B1:

====================  ===================  ===============  ====================  =========================
Instance              Master               Place (um)       Net in B1             Load
====================  ===================  ===============  ====================  =========================
``spare_g00_tiehi0``  TIEHIx1_ASAP7_75t_R  81.594, 9.180    ``b1_g00_tie_high``   ``spare_g00_aoi0`` B2
``spare_g23_tiehi0``  TIEHIx1_ASAP7_75t_R  34.182, 136.350  ``b1_g23_tie_high``   ``spare_g23_aoi0`` B2
``spare_g43_tiehi0``  TIEHIx1_ASAP7_75t_R  29.052, 75.330   ``b1_g43_tie_high``   ``spare_g43_aoi0`` B2
====================  ===================  ===============  ====================  =========================

These are the 3 TIEHI of the plan's 62 spare cells. A group's TIEHI drives
nothing in A0 and B0, because no spare input is held high until an ECO
needs one. The other spare cells count in B0 already: their inputs are on
the group's TIELO net, which the TIELO drives.

The figure does not weaken the metal-only claim. All three cells stand in
B0 with the same master and place, ``base_layers`` found no change, and
``cells_removed``, ``cells_resized`` and ``cells_moved`` read 0. Note that
``cells_added`` of any ECO on spare cells counts every cell that had no
connected pin before the ECO, so the figure is not a count of new instances
and must not be bounded as one.
