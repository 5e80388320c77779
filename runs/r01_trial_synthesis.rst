Run 01: trial synthesis and the sweep-slot count
================================================

The first synthesis of the whole block, at the slow corner with ideal clocks
and the layout estimate of the synthesis step, decided two things: the
number of sweep slots and the form of the bank's SRAM write path.

Cell count
----------

At the planned ``SWEEP_SLOTS = 6`` the netlist held 45,636 cells (45,437
logic cells, 24 macros, 39,774 um2 with the SRAMs), against about 80,000 in
the specification's estimate. The matchers cost less than planned, about 130
cells each inside a bank, where the estimate allowed about 260. A bank of six
ways came to 8,479 cells at 6 slots, 4,945 at 2 and 10,183 at 8, so each slot
adds about 880 cells a bank and about 180 in the fill check.

The slot count is the only sizing parameter, and its range is 2 to 8. We set
it to 8, the value nearest the planned size. The cell count then rose to
56,729 (run of commit 7840638).

Bank write path
---------------

The worst paths of the first run ended on the SRAM write data of every way:

.. code-block:: text

   Endpoint u_bank1.u_tlb_way1.u_sram.u_macro/wd_in[45], slack -67.4791
   Startpoint u_bank1.mouth_valid$_SDFF_PP0_/CLK, rising edge of clk
     152.6389   400.6201 ^      8    34.1303   246.5227  _049109_/A -> Y (BUFx2_ASAP7_75t_R)
     234.3481   825.4791 ^      6    32.2859   452.8468  _049171_/A -> Y (NOR2x1_ASAP7_75t_R)

The kind decode, the write-data mux and the enables sat after the
bank-mouth register and then fanned out to six macros over the channel. We
moved the decode into the grant cycle, so that the bank-mouth register holds
the per-way chip and write enables, the addresses and one gated 128-bit write
word, and the path from it to the macros is wire and buffers only.

========================  ==============  ===============
Figure                    6 slots, before 8 slots, after
========================  ==============  ===============
Cells                     45,636          56,729
Area with SRAMs (um2)     39,774          41,224
Flops                     9,766           11,399
Clock gates               82              96
SLVT share of cells       1.5%            2.2%
e1 to e2 slack (ps)       -73.1           +451.3
e0 to e1 slack (ps)       +97.9           +110.4
Worst slack (ps)          -73.1           -23.5
========================  ==============  ===============

The worst path after the change is the 32-bit increment of the event
counters (-23.5 ps by ideal clocks), which placement repairs. Slack figures
here rest on the synthesis step's own estimate of wires and on the SRAM's
typical-only timing view, so they are estimates.
