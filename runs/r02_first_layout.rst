Run 02: first layout to GDS and the first whole sign-off run
============================================================

The full-size netlist (56,729 cells, ``SWEEP_SLOTS = 8``) went through the
flow from floorplan to GDS in about six minutes on eight threads, and then
through one whole sign-off run (42 minutes, eight cores).

Floorplan
---------

The first floorplan held the bank channels at 19 um and came out at 61%
utilization with the SRAMs, because the channel width and not the 66% target
set the core width. A bank's logic fills about half of a 16 um channel after
scan and repair, so the channel floor went to 16 um and the utilization target
now sets the outline. The outline is also sized from the design with its scan
flops, which are swapped in at the floorplan. The hit select runs from way 0 to
way 3 into the bank mouth, so ways 2 and 3 moved next to the band.

==========================  ===============  ===============
Figure                      before           after
==========================  ===============  ===============
Die (um)                    214.16 x 321.30  211.46 x 317.25
Bank channel (um)           19.02            18.35
Utilization with SRAMs      60.8%            65.9%
==========================  ===============  ===============

Layout
------

The flow's own figures at the slow corner (scan flops, clock gates, OCV and
uncertainty in) were -39.0 ps after placement, within the 42 ps (5% of the
period) that we allowed for placement, and +19.9 ps after detailed routing and
the last repair on extracted wires. The router left no DRC or antenna
violation, and global routing ended with 106 tracks of overflow, which detailed
routing absorbed. The layout holds 86,272 cells (79.3% RVT, 12.0% LVT, 8.7%
SLVT).

Sign-off
--------

The whole run (``signoff run signoff/almandine_iotlb.toml -j 8``) passed lock,
size, design, structure, bench, placement, coverage (100% of lines, 99.6% of
branches), crossings, equiv, rtl, grid, lvs, parasitics, corners, macros,
power (191.4 mW at TT on the workload), gatesim, routing, exceptions,
constrained, sdc, mutants (26 of 30, 20 of 20 in control) and goals. Hold met
in every mode and corner (+2.4 ps at FF). It failed:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.01543 ns, u_bank2.g_slot[2].desc[41]$_SDFF_PP0_/QN
                 to u_bank2.u_tlb_way2.clear$_SDFF_PP0_/D; 6 of 26196 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.045711 ns (at most 0.04165), u_fill.head[3]
   FAIL  electrical  slew/func/SS: 11 pins over; worst clkbuf_leaf_23_clk/A 0.2027 ns
                 port_buffers: 145 ports meet logic with no buffer or pad between
   FAIL  drc     rule/M7.W.2: 29 of 'Max. horizontal width of M7 : 640nm'
   ERROR ir      power.sources: ['M9', 113.342, 17.0] lies on no wire of VDD
   ERROR record  runs/signoff.csv has no row for almandine_iotlb

Causes and next steps:

- The power sources had been written from an earlier grid. They are now
  written again from this run's grid; ir has not been rerun.
- The clock slew misses are on the inputs of leaf buffers fed by long trunk
  nets. The tree must be built to 90 ps at SS for B0 anyway, so the trunk
  needs shorter, stronger segments.
- The port skew misses are the fill and lookup port registers at the band
  centre, clocked about 46 ps after the mean.
- The M7 width markers sit on the grid's via stacks at the band's north edge.
- The setup misses are the bank's slot copy into the e3 clear flag, by 15 ps.

Every miss stands in ``signoff/pending``.

Run 03
------

Run 02's routed figures from the flow (+19.9 ps setup, -16.2 ps hold) were
timed without wires: the extracted parasitics were never read back. With the
SPEF read back, the func repair holding ``scan_en`` at 0 and a second hold repair
under the ``scan_shift`` constraints, the same netlist read +32.8 ps after
placement and -13.8 ps (TNS -28.7 ps) setup and +14.8 ps hold after routing, no
DRC or antenna violation, and 143 tracks of global-route overflow. The worst path
is ``wf_valid`` into the fill buffer: the ``wf_`` pins sit on the north edge
above the TLB stacks, 168 um of wire that cannot be buffered over the SRAMs.
Moving those pins over the channel openings, or registering the fill near the
north edge, is the next change. The SRAM clock advance measured 32.5 ps at the
least at FF and 64.8 to 93.6 ps at SS; five clock pins are at 95 to 107 ps of
slew at SS against B0's 90 ps. Run 03's layout was proved equal to the RTL
(scan held off) but has not been through a whole sign-off run.
