Release 1.0: make signoff from a clean checkout, and the release runs
=====================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 6446e07
with an empty build folder, on eight sign-off jobs. It synthesized the RTL,
built the A0 layout to GDS (layout run 31), ran A0's whole sign-off (sign-off
run 06), the own checks, the B0 ECO on that layout with B0's whole sign-off
(sign-off run 07) and B0's own checks and equivalence proof, and wrote the
hand-off views of both revisions with the LEF pin check. Then ``signoff run
... --release`` ran on both configurations on the same build (sign-off runs
08 and 09).

Layout run 31 is the same layout as layout run 30: its ``9_final.def`` has the
same MD5 sum (a77e5e17...), and the flow's figures are equal (WNS +10.5 ps at
SS, hold +14.5 ps, no router DRC, 30 tracks of global-route overflow).

A0: sign-off run 06
-------------------

SIGNOFF PASS: 28 checks passed; frozen, antenna, rebuilt, levels and faults
were not applicable, and record wrote 19 figures to ``runs/signoff.csv``. The
run took 53.4 minutes (the longest checks: clocks and the SDC checks 53 min
from the start, drc 49.6 min, mutants 49.6 min, ir 35.8 min).

Slack per mode and corner (ns):

=============  ========  =======  =======  ========  ========  ========
Mode           setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
=============  ========  =======  =======  ========  ========  ========
func           0.01316   0.03797  0.12199   0.02312  0.18542   0.01581
scan_shift     4.5967    0.03797  4.7055    0.02312  4.7689    0.01581
=============  ========  =======  =======  ========  ========  ========

.. code-block:: text

   pass setup/func/SS  0.013158 ns (at least 0), cmd_data[57] to u_queue.gen_entry[3].word[57]$_SDFF_PP0_/D
   pass hold/func/FF  0.015814 ns (at least 0), ring_in_data[17] to u_ring.request_reserved[9]$_SDFFE_PP0P_/D
   pass port_skew/func/SS/clk  0.014247 ns (at most 0.04165), u_fill.head[75]$_DFFE_PP_/CLK at 0.4705, mean 0.4563; 0 of 2491 port registers over
   pass slew/func/TT  29.298 ps (at most 60), u_bank2.g_slot[2].desc[73]$_SDFF_PP0_/CLK; 0 of 11399 pins over
   pass slew/func/SS  0 pins over; worst rebuffer356/A 0.1072 ns (at most 0.12)
   pass capacitance/func/SS  0 pins over; worst _102356_/Y 5.924 fF (at most 23.04)
   pass port_buffers  0 ports meet logic with no buffer or pad between
   pass drop/VDD  1.3591 % (at most 2.5), 9.51 mV at clkbuf_leaf_17_clk (185.166, 103.41)
   pass drop/VSS  1.8594 % (at most 2.5), 13 mV at clkbuf_leaf_65_clk (124.146, 230.04)
   pass total  193.3 mW on the run test=workload,seed=1, mode func, corner TT
   pass deck  ran 258 rules; markers in .../drc/violations.txt
   pass shorts  0 shorts
   pass opens  0 of 97400 nets open
   pass ports  0 of 826 ports lack their label on their pin
   pass die_area_um2/min  67087 (at least 67080)
   pass all  90 % (at least 85), 27 of 30 caught (1 others proved equivalent)

The worst setup path at SS is now an input-port path into the command queue
(``cmd_data[57]``), not the reset fanout of sign-off run 04 (which the buffer
tree from ``reset_sync`` took off the worst paths). A0 leaves B0 13.2 ps of
setup at SS and 15.8 ps of hold at FF under A0's 5 ps hold uncertainty.

The drop is lower than on layout run 22 (2.22% and 2.23%) with the same M8
and M9 grid: run 30 has the rail stacks on chosen M9 pairs only, and sign-off
places the worst nodes on VDD and VSS at clock-tree leaf buffers, not in the
SRAM columns.

The drc deck ran on 141 of the die's 704 windows (sign-off's draw). Its
85,134 markers lie in 13 rules that stock blocks break too and are not judged
(V5.M6.AUX.2 25,935, V7.M8.AUX.2 14,102, V2.M3.AUX.2 10,694, V6.M7.AUX.2
6,854, V4.M5.AUX.2 6,046, M8.W.2 5,498, M1.S.2 4,999, M4.S.5 4,799, LIG.S.4-5
4,607, M5.S.5 1,505, GATE.S.1 44, V0.S.1 43, LIG.LISD.S.7 8); no judged rule
has a marker.

A0's own checks (``make own-checks``) passed, each with its bad inputs
caught; the flow's own drop analysis is shown open as listed
(``ir_VDD`` 25.9 mV, 3.70%; ``ir_VSS`` 27.1 mV, 3.87%, with default
activity), as is the global-route overflow of 30 tracks in the flow's report.

B0: the ECO and sign-off run 07
-------------------------------

The ECO (``make b0``) on layout run 31 gave the same figures as on layout run
30 (record of the B0 ECO, section ECO on layout run 30): one round, 44 slew
buffers added, 60 cells resized, none moved or removed, 171 nets routed
again, no router DRC and no antenna violation. B0's own checks (``make
b0-checks``) passed: 104 cells touched, 0.11% of A0's 93,668 (at most 3%);
macros unchanged; hold-buffer area 6.59% of cell area in 9,660 buffers, none
added (under 7%); clock-path slew at most 76.53 ps at SS and 41.88 ps at FF
in both modes (at most 90 ps); no pin between 90 and 120 ps in the function
mode at SS; five hold endpoints at FF under 10 ps of slack (9.48 to 9.85 ps,
the ``scratch`` register of the ring's configuration registers), none
negative. ``make equiv-b0`` proved the B0 netlist equivalent to the RTL with
``scan_en`` held at 0.

Sign-off run 07 (``signoff run signoff/almandine_iotlb_b0.toml -D b0=build/b0
--record``) ended SIGNOFF PASS: 29 checks passed; antenna, rebuilt, levels
and faults were not applicable, and record wrote 20 figures. It took about
51 minutes.

=============  ========  =======  =======  ========  ========  ========
Mode           setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
=============  ========  =======  =======  ========  ========  ========
func           0.01337   0.03297  0.12190   0.01812   0.18655   0.01081
=============  ========  =======  =======  ========  ========  ========

.. code-block:: text

   pass setup/func/SS  0.01337 ns (at least 0), cmd_data[57] to u_queue.gen_entry[3].word[57]$_SDFF_PP0_/D
   pass hold/func/FF  0.010814 ns (at least 0), ring_in_data[17] to u_ring.request_reserved[9]$_SDFFE_PP0P_/D
   pass slew/func/SS  0 pins over; worst rebuffer44566/A 0.08635 ns (at most 0.09)
   pass drop/VDD  1.359 % (at most 2.5), 9.51 mV at clkbuf_leaf_17_clk (185.166, 103.41)
   pass drop/VSS  1.8594 % (at most 2.5), 13 mV at clkbuf_leaf_65_clk (124.146, 230.04)
   pass touched_share  0.0011103 (at most 0.03)
   pass logic  0 changes
   pass clock_tree  0 changes
   pass shorts  0 shorts
   pass opens  0 of 97444 nets open
   pass deck  ran 258 rules; markers in .../drc/violations.txt

The frozen check found no change to the logic, ports, pins, pin order,
outline or clock tree. The hold uncertainty of 10 ps takes 5 ps of A0's hold
at FF (15.8 to 10.8 ps) without a hold buffer; setup at SS is 13.4 ps (A0
13.2 ps). B0 spent none of A0's setup margin.

Hand-off views
--------------

``make handoff check-lef-pins`` and ``make handoff-b0`` then ``make
check-lef-pins LAYOUT=build/b0`` wrote, for each revision, the GDS, the LEF
abstract (211.464 by 317.25 um, 826 pins), the routed netlist, the SPEF,
Liberty views at SS, TT and FF (each in a session of its own, 25 to 32 s
each) and the SDC of both modes. The LEF's 824 signal pins matched
``flow/pin_order.txt`` on every edge and layer in both. None of these is
committed.

``make signoff`` took 2 h 0 min 50 s on the machine's 15 cores and exited 0.

Release runs
------------

The release runs read the same build on commit c45698b, which adds the
figures of sign-off runs 06 and 07 to ``runs/signoff.csv`` and nothing else.

``signoff run signoff/almandine_iotlb.toml --release -j 8`` (sign-off run
08, A0) ended SIGNOFF PASS: 29 checks passed, with record this time judged
(21 of 21 figures within 2% of sign-off run 06); frozen, antenna, rebuilt,
levels and faults were not applicable. The figures equal those of sign-off
run 06 (setup +13.2 ps at SS, hold +15.8 ps at FF, drop 1.36% and 1.86%). It
took 53.5 minutes.

``signoff run signoff/almandine_iotlb_b0.toml -D b0=build/b0 --release -j
8`` (sign-off run 09, B0) ended SIGNOFF PASS: 30 checks passed, record
judged (22 of 22 figures within 2% of sign-off run 07), with antenna,
rebuilt, levels and faults not applicable. It took 50.4 minutes, with the
same figures as sign-off run 07.

Not checked
-----------

- The drc deck ran on the 141 windows of the die's 704 that sign-off draws,
  in every run; the SRAMs are black boxes in drc and lvs, and their timing
  views are typical only, derated by 10%.
- The flow's own drop analysis and the global-route overflow stay open as
  listed in ``signoff/pending``. Sign-off's verdicts do not cover them.
- No own check in this commit reads the global-route overflow; the 30 tracks
  are from the flow's log.

The layout picture in the README (``runs/almandine_iotlb_grid.png``) was
drawn again from layout run 31's ``9_final.def`` with the command of the
``pnr-grid-picture`` rule.

After the release, the layout flow writes its global-route overflow to a
report of its own (``pnr-overflow``), and ``make check-flow`` reads it.
Run on the same build (layout run 31), it shows the 30 tracks as open under
``global_route_overflow``; ``make check-flow-bad`` fails a report of 12
tracks and an unreadable one.

The flow's own drop analysis now takes the cells' activity from the bench's
workload run in the simulator (a SAIF trace of the design; each flop takes the
toggle rate and duty of the RTL bit it is named after). ``make power-grid
check-power check-power-bad`` on the same build (layout run 31), four threads,
took 1 min 42 s:

=====================  ===================  ===================  ==================
Figure                 Own, default         Own, workload        Sign-off run 06
=====================  ===================  ===================  ==================
worst drop on VDD      25.9 mV (3.70%)      11.9 mV (1.70%)      9.51 mV (1.36%)
worst drop on VSS      27.1 mV (3.87%)      14.0 mV (2.00%)      13.0 mV (1.86%)
total power            248 mW               194.0 mW             193.3 mW
standard cells         about 69 mW          17.1 mW              about 16 mW
=====================  ===================  ===================  ==================

All 11,399 flops found their bit in the trace (the run stops under 95%).
The rows ``ir_VDD`` and ``ir_VSS`` are removed from ``signoff/pending``. The
bad inputs of ``check-power-bad`` (a report without the activity line, one at
1.3% of the flops, a missing, a non-SAIF and a truncated trace; the truncated
one is the first 15 lines of a real trace and keeps its header) are all
caught. The B0 layout was not analysed this way.
