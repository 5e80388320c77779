Mutant survivors after sign-off run 03
======================================

Sign-off run 03 caught 26 of the 30 mutants of its draw and 20 of 20 in
control logic. The survivors were 1, 18, 19 and 30. Mutant 18 now fails the
bench. For 1, 19 and 30 we give the reason why no test at the ports within
the specification can tell them apart. A mutant run at ``-j 3`` on the bench
of commit e2c9e6d caught 27 of 30 and 20 of 20.

==  ====================================================  ==========================================
#   Mutation                                              Answer
==  ====================================================  ==========================================
1   ``lower_differ`` inverted in a walk-cache way 5       equivalent (below)
    matcher of bank 0, slot 4 (``slot_matcher``)
18  ``!busy`` stuck at 1 in ``req_sync && !busy``         caught by ``+test=ring`` since e2c9e6d
    (``cdc_handshake_acknowledge``, the counter read)
19  the first flop of the core side's request             equivalent under the reset rule (below)
    synchronizer loses its reset (``sync_2ff``)
30  ``range_keep[1]`` inverted in a walk-cache way 5      equivalent (below)
    matcher of bank 0, slot 2 (``slot_matcher``)
==  ====================================================  ==========================================

Mutant 18
---------

With the mutation the core starts the counter handshake a second time while
busy, so the snapshot and the clear land one core cycle later. The answer
still falls inside the interface's window, so a check written to the
interface alone cannot see it. The ring run now takes a quiet base read of
counter 0 and twelve reads under two lookups a cycle, and each read must hold
the lookups taken up to one edge after the first core edge that sees the
request (either count where a core edge falls on the request edge). A copy of
the RTL with the mutation failed on every one of 24 Verilator seeds (``COUNTER0
read 214, expected 212`` on seed 1) and on two seeds in the four-state
simulator. The real RTL passed on 24 Verilator seeds, 7 four-state seeds and
the routed netlist from random and all-ones starts.

Mutants 1 and 30
----------------

Every word that a walk-cache way (way 4 or 5) returns for a lookup or a sweep
has ``valid`` = 0 or ``size`` = 01, because only three writes reach these ways:

- init writes zeros to all 256 sets before any read is granted,
- a clear writes the zero word,
- a fill writes way 4 or 5 only for ``wf_target`` 1 or 2, where the stored
  size is forced to 2 MB (01).

The write word is loaded at the same edge as the way's ``ce`` and ``we``,
grants are one-hot, and a clear's cycle is reserved, so no TLB fill or lookup
enables a walk-way write. With ``size[0]`` = 1 the page overlap term no longer
depends on ``lower_differ``, and ``range_keep[1]`` feeds only
``lower_differ``, so the match flag cannot change. Copies with either mutation
in every walk-way matcher of every bank and slot passed all twelve bench runs,
and a copy of the real RTL with a check of the invariant saw no violation in
423,494 walk-way reads. Sign-off's own equivalence proof cuts the macros out,
so it cannot use this invariant.

Mutant 19
---------

The second flop of the synchronizer still resets, so the two designs can
differ only if ``req`` is 1 at the last core edge of reset. The Design
Specification (section Resets) asks for ``rst_n`` low for at least 16 ns with
both clocks running. Within that time the ring sees the core in reset, drops
``req`` and answers new counter reads with an error, so ``req`` is 0 when the
core leaves reset. With resets shorter than the minimum, a scratch experiment
of 120 pulses of 1 ns saw the mutation raise ``ack`` one core cycle earlier,
with the same answer frame and time in every trial. A test would have to
break the reset rule, so none was added. This survivor stays listed.
