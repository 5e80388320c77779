Revision C0: the 1.4 GHz speed grade
====================================

C0 is laid out afresh at a 714 ps ``clk`` in A0's outline, with B1's
function. This record covers its first layout with A0's settings, the
levers that closed it, and its sign-off. Every layout here was built from
the C0 synthesis of commit f16f34c onwards (57,334 cells, estimated 58 ps
short of 714 ps before layout), with the frozen core width of 207.144 um,
and every flow figure is at SS for setup and the worse of SS and FF for hold.
The settings of each layout run are named below, and those of run 47, the
layout that C0's ECO stage and sign-off start from, are the committed
``flow/config_C0.mk``.

First layout at 714 ps (run 43)
-------------------------------

Run 43 is A0's flow and settings at 714 ps. It routed clean with 30 tracks
of overflow and missed setup by 47.7 ps (TNS -3,289 ps). The class report
(``make c0-classes``) of the routed layout:

.. code-block:: text

   class                          paths  fail    worst       tns  worst path
   clock-gate enable from cmd        12    12    -47.7    -545.5  cmd_valid -> u_queue.gen_entry[0].u_gate.u_icg
   input wf                         362    37    -40.1    -468.2  wf_iova[46] -> u_fill.head[161]
   input lk1                        221    61    -38.9    -903.5  lk1_req_iova[39] -> u_lk1.skid[103]
   input lk0                        219    58    -38.4    -811.6  lk0_req_iova[50] -> u_lk0.head[104]
   input cmd                       1471    58    -32.8    -538.6  cmd_data[76] -> u_queue.gen_entry[1].word[76]
   e2 to e3, from slot copy          23     1    -13.0     -13.0  u_bank1.g_slot[3].desc[37] -> u_bank1.u_tlb_way2.clear
   input scan                         4     1     -8.4      -8.4  scan_in[1] -> u_bank2.g_slot[7].desc[40]
   e2 to e3, from SRAM read data     31     0     +0.3       0.0  u_bank1.u_tlb_way1.u_sram.u_macro -> u_bank1.u_tlb_way1.clear

Every other class met, the e0 to e1 grant by 53.6 ps, e3 to e4 by 21.3 ps,
the counters by 12.5 ps. The registers' clock arrived 503 to 575 ps after
the edge at SS (mean 536), the SRAMs' 444 to 479 ps. Each worst input path
carried three to five hold buffers (101 to 155 ps at SS), placed there
because the same derates that cost setup make the capture late and the
reference early at FF. The queue's clock gates were clocked about 90 ps
before the leaves behind them, so ``cmd_valid`` had that much less time to
reach their enables than to reach a register.

Levers
------

The tree was tried first, at the tree stage on run 43's placement, one
setting at a time (builder's latency range, and the flow's worst slack after
the tree's repair, which moves by some 20 ps from one try to the next):

==========================================  ============  ==========
tree                                        latency (ps)  worst (ps)
==========================================  ============  ==========
A0's (LVT, 60 um)                           404 to 487    -15.5
SLVT, 60 um                                 365 to 439    -30.4
SLVT, 100 um                                215 to 296    -24.7
SLVT, 60 um, SRAMs 85 ps, slot copies 25    305 to 402    -1.6
SLVT, 140 um, SRAMs 85 ps, slot copies 25   183 to 286    +3.4
SLVT, 100 um, as above, ICGx4 SLVT gates    200 to 293    +1.6
==========================================  ============  ==========

The distance between tree cells set the depth (15 to 19 levels at 60 um, 5
to 9 at 140 um). Run 44 took SLVT cells 140 um apart, ICGx4 SLVT gates,
85 ps of SRAM advance and slot copies 25 ps early, with 4 ps of hold margin.
It closed at +11.0 ps setup and +7.1 ps hold with the registers' clock at 273
to 389 ps, and sign-off's slack check on it passed (+12.7 ps, +7.1 ps).
Three things stayed wrong:

- Global-route overflow rose to 44 tracks, at the top mouth of bank 3's
  channel, against the 26 allowed. Before the repair at global route there
  was none; the repair adds about 3,000 cells, and only the nets it touched
  were routed again. A trial of run 44's settings with routability-driven
  placement gave 38, and the same with every net routed again after the
  repair gave none.
- Sign-off's electrical check failed four clock pins at up to 100.6 ps at SS
  (the flow had 91.3 ps): the wires from a split clock net's driver to its
  new buffers, at 140 um spacing.
- The own drop analysis, at 4.67 mW per macro and the workload traced at
  714 ps, read 226 mW and (on run 45) 2.59% on VDD and 3.21% on VSS, at
  clusters of BUFx16f tree cells and clock gates at bank 1's mouths.

Run 45 moved to 100 um, routability-driven placement and a full global
route after the repair (overflow 1, setup +10.4 ps, hold +6.6 ps); sign-off
still read 91.8 ps on three clock pins where the flow had 86.5. Trials from
run 45's settings then gave:

================================================  =========  ======  ======
trial                                             setup      VDD     VSS
================================================  =========  ======  ======
run 45                                            +10.4      2.59%   3.21%
tree and splits aiming at 75 ps                   +9.0       3.10%   3.00%
as above, stacks over the channel mouths          +10.0      1.87%   2.59%
as above, no BUFx16f inside the tree              +8.7       1.86%   2.43%
================================================  =========  ======  ======

Run 46 is the last of these, as committed (setup +8.7 ps, hold +6.4 ps,
overflow 4 tracks).

C0's ECO stage
--------------

The flow leaves a few clock pins between 80 and 92 ps at SS on the
extracted wires, where sign-off reads about 6% more. The ECO stage runs
B0's ECO script on the routed database under C0's constraints with a clock
aim of 80 ps, and lets clock gates grow from ICGx4 to ICGx5. On run 46 it
resized six gates in one round (23 nets routed again, no router DRC, setup
+8.9 ps, hold +6.4 ps).

Sign-off run 18 judged run 46 with its ECO. Every check passed but two.
``ir`` read 2.5044% on VSS (17.5 mV, limit 2.5%) at ``clkbuf_8_12__f_clk``
(87.48, 263.52 um), the spot where the own analysis also had its worst
(2.43%). ``record`` failed because ``runs/signoff.csv`` held no C0 row. The
cause of the drop was in the grid, not the tree: the rail stack pair nearest
three quarters of bank 1's channel has its VSS strap at x = 90.16 um, over
the SRAM, where the grid drops stacks, so the channel's east half was fed
from the one VSS column at 78.16 um. The other channels keep two columns of
each net (bank 3's second VSS column stood at its edge, 191.32 um). Run 47
moves such a pair half a pitch into the channel (VSS columns at 78.16 and
84.16 um in bank 1, 180.16 and 186.16 um in bank 3); A0's grid is unchanged.
Sign-off run 18's other figures: setup +9.6 ps, hold +6.3 ps, 224.6 mW,
gate simulation 24 of 24, mutants 27 of 30 and 20 of 20, drc, lvs, clocks,
frozen and equivalence passed.

The pre-decoded slot terms, the reserve for e2 to e3, were not needed: on
run 45 the slot side met by 29.7 ps and the SRAM side by 28.2 ps.

Run 47 by stage
---------------

The worst slack of each class on run 47 (ps at SS; placement with ideal
clocks, the tree and global route on estimated wires, final on extracted
ones, before the ECO):

====================================  =========  ======  ======  ======
class                                 placement  tree    global  final
====================================  =========  ======  ======  ======
input lk0                             +16.2      +5.7    -24.1   +10.5
input lk1                             +32.4      -1.0    -12.5   +9.7
input wf                              +41.5      +0.2    +7.2    +9.8
input cmd                             +21.1      +15.5   +8.4    +15.8
``cmd_valid`` into the queue's gates  +160.4     +21.6   +22.5   +42.3
e0 to e1, grant to the bank mouth     +39.3      +28.6   +23.0   +49.6
e1 to e2, mouth to the SRAM inputs    +21.7      -13.0   +4.2    +33.5
e2 to e3, from the SRAMs              +9.1       +7.0    -7.3    +18.4
e2 to e3, from the slot copies                   +2.9    -5.7    +4.5
e3 to e4, response register           +21.4      +19.5   +1.3    +24.4
e4 to e5, port output register        +54.9      +73.6   +87.6   +96.7
counters                              +21.6      +27.4   +16.8   +19.4
outputs (lk0, cpl, scan)              +8.6       +8.0    +2.5    +51.7
====================================  =========  ======  ======  ======

At placement the clocks are ideal, so the gates' enable check reads far
ahead, and the slot copies' class does not show among the worst paths. The
global route stage reads lower than both its neighbours, as it did for A0:
its repair times estimated wires, and the route stage repairs again on
extracted ones. The registers' clock arrived 276 to 383 ps after the edge
at SS (mean 328) and 179 to 245 ps at FF, the SRAMs' 219 to 241 ps at SS
(92 ps ahead of their banks on average, 112 ps at most, 46 ps at least at
FF). The flow's final area report counts 98,183
cells without taps and fill (67.7% RVT, 17.9% LVT, 14.4% SLVT), a design
area of 46,496 um2 and 72% utilization, against 90,533 cells (6.7% SLVT)
and 45,737 um2 for A0 (layout run 42).

Sign-off of run 47
------------------

C0's ECO stage on run 47 first resized four gates and one buffer, and
sign-off run 19 then failed one clock pin at 92.3 ps at SS: bank 3's
walk-cache way 1 gate, at the largest size the stage allowed (ICGx5), drove
split buffers 85 um away. The stage may now take gates up to ICGx6p67DC and
ICGx8DC, the kit's larger gates of the same latch-based function; it
resized five cells and moved six (29 nets routed again, no router DRC,
setup +6.7 ps and hold +7.1 ps in the flow). Run 19 was stopped after its
drop check had passed (2 of 2 rails).

Sign-off run 20 (``make signoff-c0 SIGNOFF_ARGS=--record`` on that
database) passed 28 checks and failed ``clocks`` on one item:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.044444 ns (at most 0.0357), u_queue.gen_entry[9].word[59]$_SDFF_PP0_/CLK at 0.3721, mean 0.3277; 935 of 2492 port registers over
   figures: setup_slack_ns=0.009127 hold_slack_ns=0.007013 power_mw=224.78 ir_drop_pct=2.348 clock_slew_ps=37.3 port_skew_ns=0.0444

The command queue's word registers arrived 266 to 277 ps after the edge at
the tree stage, within 8 ps of the mean of 269 ps, and 347 to 375 ps on the
routed wires, 37 ps after the mean of 328 ps on average. The tree's
correction of port registers (the tree stage's rounds, 30 ps aim) reads
estimated wires only, and nothing after it looks at the port registers
again. Run 46 met the limit by chance of its tree. The item stands open in
``signoff/pending``; the fix is a correction of the port registers'
latency on the extracted wires of the route stage. C0's figures were not
committed to ``runs/signoff.csv``, so the item ``record`` stands open too.

Every own check passed on the same database (``make c0-own-checks``): the
flow's slack and DRC, overflow 0 (ceiling 26), the floorplan and scan
targets, scan shift through all four chains, SLVT 14.39% of 98,183 cells,
hold buffers 2.29% of cell area, SRAM advance 45.5 ps at FF, clock-path
slew 81.5 ps at SS and 61.5 ps at FF, drop 1.60% on VDD and 2.37% on VSS
at 224.8 mW, the spare census and spare clocks, and ``make equiv-c0``
(EQUIVALENT). A0 at 1.2 GHz drew 193.1 mW on the same workload (sign-off
run 15), so C0 draws 16% more at 17% more frequency.

The hand-off views of C0 (``make handoff-c0``) were written for run 46
with its ECO and again for run 47 with its ECO. On both, every port arc
matched the block's own timing within the 3 ps tolerance at 0 and 40 ps of
port transition at every corner (run 47 at SS: setup -0.53 to -0.01 ps,
hold -0.08 to +0.01 ps, clock-to-output -0.25 to +1.15 ps at 40 ps), and
the abstract's pins passed the pin check. Before the alignment, 29 hold
arcs of run 46's SS view were up to 9.9 ps optimistic.

Port skew on the extracted wires (sign-off run 21)
--------------------------------------------------

The late registers were read from sign-off run 20's own clock arrivals at
SS (its ``timing/func/SS`` facts) and from a timing session of our own on
the same database with sign-off's SS parasitics. The command queue's 12
entries of 121 word registers arrived 17.7 to 44.4 ps after the mean of all
registers (327.7 ps); entries 0, 1, 4 and 7 to 11 were over 35.7 ps at some
register. All 12 of the queue's clock gates hang below one leaf buffer,
``clkbuf_leaf_18_clk``. The global-route stage split that buffer's net by
tiles into three BUFx8 (``clock_split85523`` to ``85525``), and the route
stage split the net above it (``clock_split90015``); each split adds 31 to
33 ps at SS to the queue's clock path and to no other port register's. The
tree stage had balanced the queue before either split.

In the same session, with sizes changed and wires as routed (no new
routing), growing the three splits to BUFx16f took the worst queue register
from 44.4 to 36.7 ps after the mean, the 12 gates to ICGx8DC to 29.6 ps,
the 84 leaf buffers below the gates to BUFx8 to 24.1 ps, and the queue's
leaf buffer and the route stage's split to BUFx16f to 17.3 ps; the mean
moved from 327.7 to 323.8 ps.

The ECO script now has that correction as a pass of each round (commit
0965d19), and C0's ECO stage turns it on (d5e04bc; B0 and B1 leave it
off, and B0's ECO rebuilt with the new script gave B0's DEF, MD5
6a83374b...). On the parasitics at hand, a clock driver grows one size
when every register below it is a port register later than the mean, no
SRAM is below it, and those registers' mean offset is over the aim of 25
ps: buffers along BUFx4, BUFx8, BUFx12f and BUFx16f, gates along the
stage's gate ladder, the threshold flavour kept. The stage's state then
reports the largest port offset at the slow corner on its own extraction.
On layout run 47 (the ECO's figures):

.. code-block:: text

   state    port skew  drivers grown  cells resized  moved  nets rerouted  router DRC  setup (SS)  hold (FF)
   before   46.88      -              -              -      -              -           +4.51       +7.08
   round 1  30.18      90             108            47     270            0           +2.84       +7.08
   round 2  40.40      55             76             39     230            0           -0.97       +7.08
   round 3  27.70      26             26             17     35             0           +0.03       +7.08

Round 2 read a larger offset than round 1; which register it was, and why,
was not traced. In round 3, ``clock_split85524`` was already at the largest
size. In all, the ECO resized 137 cells, moved 94 and rerouted 409 nets,
added none and left no antenna violation.

A clocks-only run of sign-off on the result (``--only clocks``, its own
folder) passed every port-skew item: 26.8 ps at SS, 22.8 ps at TT and 21.6
ps at FF against 35.7 ps, 0 of 2,492 port registers over. It failed only on
the pending row of the item, which nothing failed under any more.

Sign-off run 21 (``make signoff-c0 SIGNOFF_ARGS=--record`` on the working
build of d5e04bc, layout run 47 with this ECO) passed 28 checks, drc, lvs,
slack, electrical, ir and frozen among them. It failed ``clocks`` and
``record`` only on the two C0 rows of ``signoff/pending`` ("nothing fails
under the pending row: remove the row"). Sign-off had read that list at
its start, before the rows were removed (commit 49e2534), so the verdict
was SIGNOFF FAIL. Its 19 figures, written by ``--record``, are C0's record
in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/port_skew/func/SS/clk: nothing fails under the pending row almandine_iotlb_c0:clocks:port_skew/func/SS/clk: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row almandine_iotlb_c0:record: remove the row
   figures: setup_slack_ns=0.000671 hold_slack_ns=0.007013 power_mw=224.84 ir_drop_pct=2.348 clock_slew_ps=35.4 port_skew_ns=0.0268

Speeding the queue's clock brings the command inputs' capture earlier,
while their budget counts from the mean arrival, which moved 2.3 ps: the
worst path is now ``cmd_data[58]`` into ``u_queue.gen_entry[1].word[58]``
at +0.7 ps (the worst path of run 20 was at +9.1 ps). Hold
stayed at +7.0 ps at FF. The registers' clock now arrives 279 to 379 ps
after the edge at SS (mean 325) and 179 to 246 ps at FF. Every own check
passed on the same database, and ``make equiv-c0`` proved it EQUIVALENT;
the clock-path slew is 79.3 ps at SS and 61.5 ps at FF, the SRAM advance
45.6 ps at FF, and the hold buffers and the Vt mix are as before the change
(2.29% of cell area; 14.39% SLVT of 98,183 cells).
