Sign-off run 04: layout run 19
==============================

``signoff run signoff/almandine_iotlb.toml -j 8 --record`` on commit e2c9e6d,
whose layout is layout run 19 (flow of commit eaa88ed), took about 57 minutes
on eight cores. The verdict was SIGNOFF OPEN: 27 checks passed, the IR drop
is open, and record wrote ``runs/signoff.csv`` without comparing. The own
checks (``make own-checks``) ran on the same layout and passed, with the SRAM
clock advance and the static drop listed as open.

Slack per mode and corner (ns)
------------------------------

=============  ========  =======  =======  ========  ========  ========
Mode           setup SS  hold SS  setup TT  hold TT  setup FF  hold FF
=============  ========  =======  =======  ========  ========  ========
func           0.01745   0.03305  0.14369   0.02399  0.19923   0.01601
scan_shift     4.6261    0.03305  4.7272    0.02399  4.7827    0.01601
=============  ========  =======  =======  ========  ========  ========

.. code-block:: text

   pass setup/func/SS   0.017447 ns, u_core_reset.rst$_DFF_PN1_/QN to u_bank1.u_tlb_way0.usable$_SDFF_PP0_/D
   pass hold/func/FF    0.016008 ns, ring_in_data[6] to u_ring.request_address[6]$_SDFFE_PP0P_/D
   pass port_skew/func/SS/clk  0.015958 ns (at most 0.04165), u_fill.head[23]$_DFFE_PP_/CLK at 0.3372, mean 0.3532
   pass slew/func/TT    37.27 ps (at most 60) at the registers' clock pins

Electrical, IR, DRC and LVS
---------------------------

.. code-block:: text

   pass slew/func/SS    0 pins over; worst rebuffer26415/A 0.1013 ns (at most 0.12)
   pass capacitance/func/SS  0 pins over; worst _072908_/Y 4.984 fF (at most 23.04)
   pass port_buffers    0 ports meet logic with no buffer or pad between
   fail drop/VDD        88.084 % (at most 2.5), 617 mV at u_bank3.u_nwc_way1.u_sram.u_macro (200.944, 44.064)
   fail drop/VSS        92.115 % (at most 2.5), 645 mV at u_bank3.u_nwc_way1.u_sram.u_macro (200.944, 44.064)
   pass drc deck        ran 258 rules on 141 of the die's 704 windows
   pass lvs             0 shorts, 0 of 95048 nets open, 0 of 826 ports without a label

Before and after
----------------

==========================  ======================  ======================
Item                        Sign-off run 03         Sign-off run 04
                            (layout run 09)         (layout run 19)
==========================  ======================  ======================
setup at SS                 +41.4 ps                +17.4 ps
hold at FF                  +12.8 ps                +16.0 ps
slew over 120 ps            1,120 pins (scan_en)    0
ports without a buffer      3                       0
kit DRC                     M5.W.3, 70 markers      clean
IR drop VDD / VSS           87.8% / 92.1%           88.1% / 92.1%
mutants                     26 of 30, 20 of 20      27 of 30, 20 of 20
==========================  ======================  ======================

Not checked
-----------

- The kit DRC deck ran on the 141 windows that sign-off draws, not on the
  whole die.
- The SRAMs are black boxes (their LEF pins only) in DRC and LVS, and their
  timing views are typical only, derated by 10%.
- The IR drop stays open. The cause and the grid change it needs are in
  ``signoff/pending``.

Sign-off run 05
---------------

``make signoff`` on a clean checkout of commit b583d6d rebuilt synthesis and
the layout to GDS (the same layout as layout run 19: routed WNS +10.0 ps,
hold +15.6 ps in the flow) and ran the whole sign-off in 52 minutes, then the
own checks. The verdict was SIGNOFF OPEN: 28 checks passed, with record
(every figure within 2% of run 04) and the same slack, and the IR drop open
at the same figures. The own checks passed, with ``sram_clock_advance``,
``ir_VDD`` and ``ir_VSS`` shown as open.

