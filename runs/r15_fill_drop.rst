Fill drop: the lost record and the new layouts
==============================================

Clause 4 of the fill-drop rule held one lost epoch for all domains. While
one domain kept the command queue busy, every activation reused a retained
slot, the lost epoch trailed EP by ``SWEEP_SLOTS``, and every fill whose
miss was older than about one idle pass was dropped, whatever its domain.
The case of the issue (domain 0x0b0b keeps the queue busy, domain 0x0a0a's
walks take 1,200 cycles) now runs in the bench as ``fill_domains``, inside
both ``fills`` runs and in the two-slot bench (``make sim-slots2``). On the
previous RTL it failed at 8 and at 2 slots:

.. code-block:: text

   fill_domains: walk of 1200 cycles, 6 second lookups missed
   fill_domains: counters show 2 fills written, 6 dropped
   BENCH FAIL edge 10489: 2 of 8 fills of domain 0a0a written and 6 dropped while only domain 0b0b invalidated

Fix
---

A lost descriptor is kept in a lost record of four entries, one per
domain, and a floor (Interface Specification, section Lost Record). A
domain's further losses are merged into its entry as the smallest aligned
range that covers them. Only a fifth domain's loss gives up the entry
written least recently, whose epoch becomes the floor, so a fill is
dropped for another domain's invalidations only after five domains have
lost descriptors since its miss. Entries and floor clear 2^31 activations
after their epoch.

Merged in the activation cycle, behind the tail slot's select, the
record's update path was 890 ps in the first synthesis against the 833 ps
cycle (``u_sweep.tail[0]`` to ``u_sweep.lost_epoch[75]``, slack -109 ps).
The lost descriptor now waits a cycle in the record's input register,
which the fill check matches like an entry, and is merged at the next edge
from registers alone. The synthesis estimate then missed the 833 ps clock
by 14 ps, as before the change, on the reset paths to the ports. Because a
merge can widen an entry or set the floor, the fill port does not ask in
the cycle after one, as after an activation.

Synthesis grew from 56,729 to 61,833 cells for A0 and from 57,334 to 60,089
for C0.

Layout
------

The first A0 layout of the new netlist (layout run 50) sized its outline
from the cell area and grew to 213.08 um by 319.68 um, outside the locked
die area. A0's core width is now frozen at 207.144 um, as C0's was, which
gives the outline of the RTL freeze (layout run 51).

=======================  ============  ============  ===========  ============
Layout                   setup (flow)  hold (flow)   overflow     cells
=======================  ============  ============  ===========  ============
A0, run 48 (release)     +9.9 ps       +12.3 ps      26 tracks    90,533
A0, run 50 (grown die)   +1.2 ps       +12.9 ps      21 tracks    98,737
A0, run 51               +7.2 ps       +12.6 ps      18 tracks    97,909
C0, run 49 (release)     +0.03 ps      +7.1 ps       0 tracks     98,183
C0, run 52               +10.0 ps      +6.9 ps       2 tracks     103,703
=======================  ============  ============  ===========  ============

C0's flow met its port skew (27.5 ps at SS against the ECO stage's 25 ps
aim), and its ECO stage changed nothing on run 52. B0's ECO on run 51
added 31 buffers and resized 52 cells (setup +7.2 ps, hold +7.7 ps).

B1's ECO plan found its ring-side anchors by gate type, and stopped on the
new B0:

.. code-block:: text

   b1_plan: count_enable's D is driven by INVx1_ASAP7_75t_R, not OA33

Synthesis had mapped the unchanged ring logic differently. The plan now
finds the CONTROL write, the decodes and the read terms by their truth
tables over their cones, and the ring reset, the write and the data bit as
copies of known nets. Its first ECO tapped buffered copies of the active
registers for the slot OR, and one copy stood 38 um away over an SRAM
(own macro-crossing check: 134.8 ps on ``net31435``); a copy is now taken
only within 8 um of its gate. On the B0 of run 51, B1 changed no cell and
touched 94 nets, setup +7.17 ps, hold +7.65 ps.

On the grown-die B0 of run 50, the first working plan tapped the active
registers' own QN nets for the slot OR; their small flops took 19 ps more
on the walk paths into bank 2 (``u_sweep.active[2]`` to
``u_bank2.walk_addr[7]``, setup -5.0 ps). The buffered copies of the
second plan removed that, and on run 51's B0 no copy stands near enough,
while the registers' own nets leave +7.17 ps.

Tests, models and proof
-----------------------

- Reference model: clauses 4 and 5 follow the record after each possible
  count of lost descriptors, with the input register's cycle as the weaker
  state. The bench's lost-descriptor case of ``test_fills`` now checks that a
  fill older than a matching lost descriptor is dropped while another
  domain's fill of the same epoch is written.
- Sign-off runs 26 and 27 drew two record mutants that the bench missed: a
  DID compare bit of the merge inverted (mutant 7), and the floor set on a
  merge into a full record (mutant 107). A lost-record case in
  ``test_fills`` now fills the record with four domains, merges further
  losses into their entries, and checks the drops and writes at the ports;
  it fails on both mutants at 8 and 2 slots. Sign-off's bench, coverage
  and mutant checks alone on A0 after it caught 28 of 30 and 20 of 20.
- The fill-port proof checks ``drop_now`` against clauses 1 to 5 with one
  record entry, the input register and the floor, that no request or drop
  follows a cycle with a lost descriptor waiting, and the wrap cases
  (abc pdr, 3 s). Its bad cases (clause 4 without its match, a request
  after a merge, a magnitude compare) each give a counterexample.
- The Murphi message model holds two domains, one entry and a floor; a
  rule-local check fails if a domain's fill is dropped by the record for
  another domain's loss (43.7 M states, 141 s). The pipeline model holds
  the input register, an entry and the clear (10.6 M states). Every model
  break is caught, including the new ones for clause 4 without its domain
  match and for clause 5 removed.

Not done: a proof of the record's own update (a bounded proof of
``sweep_ctrl`` reached 6 cycles in 15 minutes and was dropped), and any
check of the clear at 2^31 activations, which no simulation reaches.

Sign-off
--------

=============  =========  ===========  ==========  =========  ========  ===========
Revision       Run        Setup (SS)   Hold (FF)   Port skew  Drop      Power (TT)
=============  =========  ===========  ==========  =========  ========  ===========
A0             26         +12.2 ps     +12.6 ps    28.4 ps    1.83%     194.7 mW
B0             27         +11.3 ps     +7.6 ps     28.4 ps    1.83%     194.7 mW
B1             30         +12.1 ps     +7.6 ps     28.5 ps    1.83%     194.7 mW
C0             29         +11.4 ps     +6.7 ps     27.1 ps    2.47%     227.8 mW
=============  =========  ===========  ==========  =========  ========  ===========

.. code-block:: text

   SIGNOFF PASS almandine_iotlb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS almandine_iotlb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL almandine_iotlb_b1 (not signed off): 28 passed; failed: crossings; not applicable: antenna, rebuilt, levels, faults, record  (run 28)
   SIGNOFF PASS almandine_iotlb_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS almandine_iotlb_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 28 failed only its crossings check:

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: spare_g01_sdfh0 (ring_clk) to spare_g52_sdfh0 (clk).

B1's configuration named the spare flop of the previous plan
(``spare_g00_sdfh0``). With the plan's flop named, a crossings run alone
passed 9 of 9, and run 30 repeated the whole sign-off.

The own checks of all four passed on the same layouts (A0's overflow of
18 tracks open), and ``make equiv-b0`` and ``make equiv-c0`` were
EQUIVALENT. C0's drop on VSS, 2.47%, is close to its 2.5% limit.
The hand-off views of all four were written on the same build and passed
the views check at every corner at 0 and 40 ps of port transition, the
underated views failing as they should, with the pin check of every
abstract. Four further drc draws on each of A0's and C0's final layouts
found no marker in a judged rule (record: DRC on further window draws).
The release build of these layouts is in the record Release 1.3: the lost
record and the release runs.
