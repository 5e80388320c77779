Power grid rework (layout runs 21 to 30)
========================================

Sign-off run 04 read a static drop of 88.1% on VDD and 92.1% on VSS on layout
run 19, against 2.5%. The 50 um bump grid landed on 4 of each rail's 12 M9
straps, and nothing but the M2 rails tied the other straps to them. We rebuilt
the grid to the revised plan (Design Specification, section Power grid), with
its drop budget written first, and judged each attempt with the flow's static
analysis, which now reads sign-off's corner, supply, feed points, sheet
resistances and SRAM power.

The flow's analysis takes cell power from the default activity, which gave
about 66 mW of cell power against sign-off's 14.3 mW from the workload. Its
figures at cell hot spots are therefore about twice sign-off's (layout run
22: 34.7 and 35.3 mV, against 15.5 and 15.6 mV in sign-off). With the SRAM
power alone (grid stage) it is a direct measure of the SRAM feed.

Grid at the grid stage, SRAM power only
---------------------------------------

Each variant was built on the pins stage of layout run 19 and analysed in
seconds.

==============================================  ===========  ===========
variant                                         VDD          VSS
==============================================  ===========  ===========
dense M9 and M8, one via array in each pin's    35.3 mV      78.7 mV
middle
same, M8 joined across abutted SRAMs            35.1 mV      40.5 mV
M5 risers (two of each net per SRAM)            4.3 mV       6.9 mV
M7 risers (two of each net per SRAM), adopted   5.9 mV       8.7 mV
==============================================  ===========  ===========

The worst node of the first variant was u_bank3.u_tlb_way2 on VSS. The pad
column at 153.16 um reaches only the west stack of that pair, and the M8 of
abutted SRAMs stopped 2 to 4.6 um apart at the abutment. With the straps
joined, every SRAM still read 35 to 40 mV. Sign-off spreads an SRAM's current
over the nodes of its M4 pins, which are 96 nm wide (5.1 ohm/um), so the pin
current ran up to 8.4 um along each pin from the single array in its middle.
Risers at a quarter and three quarters of the width cut the pin run to about
2 um. M5 risers of 504 nm break the deck's M5.W.2 (480 nm at most), so the
risers are on M7 at 416 nm, an odd multiple of 32 nm, whose M5 and M6 pads
stay inside the deck's width rules.

Layouts
-------

Runs 21 to 25 used the adjustment of 0.25, run 25 was then routed again from
the tree at 0.15, and run 26 adds the placement screens. Cell-level figures
are the flow's (default activity); sign-off's figures are marked.

===  ==========================================  ========  ========  =========  ====  ======  ========
run  grid and flow                               own VDD   own VSS   overflow   DRC   WNS     sites
===  ==========================================  ========  ========  =========  ====  ======  ========
19   first grid                                  (122%)    (120%)    233        0     +10.0   0
21   dense M9/M8, M7 risers, one bridge pair     40.6 mV   43.1 mV   107        0     +9.3    110,076
     a row, band columns at quarter points,
     one pair in each channel
22   every pair in the channels, band columns    34.7 mV   35.3 mV   440        0     +10.3   110,076
     next to the channels
23   as 21, with band columns under the pads     40.1 mV   42.9 mV   112        0     +10.6   110,076
24   as 23, two pairs in each channel            28.2 mV   43.1 mV   160        0     +7.0    110,076
25   as 24, two bridge pairs a row               25.4 mV   30.3 mV   100        0     +12.0   220,152
25   rerouted from the tree at 0.15              see below           38         0     +9.0    220,152
===  ==========================================  ========  ========  =========  ====  ======  ========

Run 19's own figures are the earlier analysis at the slow corner, in percent.
Sign-off read run 22 at 2.22% on VDD (15.5 mV) and 2.23% on VSS (15.6 mV),
both worst at ``clkbuf_leaf_9_clk`` in the band at (55.3, 125.6) um, the middle
of a 26.5 um rail span between two band columns. The worst SRAM there read
3.7 mV on VDD (``u_bank3.u_tlb_way0``) and 5.0 mV on VSS (``u_bank3.u_nwc_way0``).

- Run 21 was worst in channel 1 at a clock leaf buffer 9 um from the channel's
  only stack pair, and 40 um from the nearest bridge.
- Run 22 cured the channels with stacks on every pair but trebled the
  overflow at the top channel mouths on M3, M5 and M6.
- Runs 23 and 24 put stacks under the pad columns in the band (the drop at
  run 22's worst node went away) and two pairs in each channel. Run 24 was
  worst on VSS in channel 1 at the boundary of the two TLB rows, 40 um from
  either bridge.
- Run 25 puts two bridge pairs in each SRAM row, so no point of a channel
  strap lies more than about 21 um from one. It lost 110,076 more channel
  sites and the channels keep 50.4% to 72.4% free.

Clock slew after the rework
---------------------------

Runs 21 to 26 left clock pins over the SDC's 90 ps: the root buffer stood
43 um from the ``clk`` port (95.7 ps at its input in run 26), and one node of
the tree (``clknet_6_12__f_clk``) reached 33 leaf buffers over 100 by 110 um
(103 ps in run 27, after the root was mended).

=====  ==================================================  ==========  ======  ========
run    change                                              worst pin   WNS     overflow
=====  ==================================================  ==========  ======  ========
26     (as above)                                          101.8 ps    +9.6    20
27     buffer at the clock port, slow nets split again     103.7 ps    +6.9    18
       on the extracted wires
28     loads split by 40 um tiles, with the root buffer    117.3 ps    -8.2    12
       cell at each tile
29     tiles with the tree's middle buffer                 91.6 ps     +3.2    14
30     tiles with the middle buffer, tree cells at most    under 80    +10.5   30
       60 um apart (was 100)
=====  ==================================================  ==========  ======  ========

Run 30 is the current layout: the own measurements read 76.6 ps of
clock-path slew at SS, 31.6 ps of SRAM advance at FF, 6.59% hold-buffer area,
2.53% SLVT and 2,582 signal nets over the SRAMs at 83.1 ps at worst. Its
channels keep 50% to 72% of their sites free. Runs 27 to 30 started from run
26's placement (run 30 from its tree stage).

Not run on the rebuilt grid: sign-off's drc, lvs and the rest of a whole
sign-off run. A drc check started on run 25 had judged 11 of 141 windows
when it was stopped; those showed only the classes that sign-off run 04
accepted on the first grid.
