Release 1.4: the lost record's bound in the documents
=====================================================

Release 1.4 changes documents only. The README's paragraph on release 1.3
and the Design Specification, section Epoch and Fill Drop, promised that a
domain's fills are not dropped for another domain's invalidations without
the bound that the Interface Specification, section Lost Record, gives:
once descriptors of five domains, each activated after a fill's epoch,
have been lost, the record's floor drops that fill whatever its domain.
Commit 7508ab0 states the bound in both places and names the two bounded
cases in the README's row of weaknesses. The RTL, the reference model, the
bench, the constraints and the flow are those of release 1.3, and no new
test, script or layout was made.

The release build
-----------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 7508ab0 in
a folder of its own, with an empty build folder, from 15:51 to 17:40 on
26 December 2026 (1 h 49 min), and exited 0. The layouts and ECOs were
ready after 5 minutes; the four sign-off runs then ran one after another
on eight jobs, 22 to 30 minutes each, with the own checks, the proofs and
the views of all four revisions beside the first.

The layouts are those of release 1.3, byte for byte:

================  ====================================  ================
Revision          DEF                                   MD5
================  ====================================  ================
A0 (layout 55)    ``build/pnr/9_final.def``             538b9123...
B0                ``build/b0/9_final.def``              c597fe86...
B1                ``build/b1/9_final.def``              d85c46dd...
C0 (layout 56)    ``build/c0/pnr/9_final.def``          a8445031...
C0 after its ECO  ``build/c0/eco/9_final.def``          a8445031...
================  ====================================  ================

The flow's own figures are those of layout runs 51 and 52: A0 setup
+7.2 ps, hold +12.6 ps, 18 tracks of overflow after the repair (open in
``signoff/pending``); C0 setup +10.0 ps, hold +6.9 ps, 2 tracks.

Release runs
------------

- A0, sign-off run 35: SIGNOFF PASS with ``--release``, 29 checks passed,
  record 21 of 21 against sign-off run 26; frozen, antenna, rebuilt,
  levels and faults not applicable. Setup +12.2 ps at SS, hold +12.6 ps at
  FF, port skew 28.4 ps, power 194.7 mW, drop 1.83% (VSS), 97,909 cells;
  mutants 28 of 30 and 20 of 20 (survivors 1 and 19).
- B0, sign-off run 36: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 6 of 6, goals 6 of 6, record 22 of 22 against sign-off run 27.
  Setup +11.3 ps, hold +7.6 ps, 31 cells added and 52 resized (0.08% of
  A0's cells).
- B1, sign-off run 37: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 11 of 11, goals 6 of 6, record 21 of 21 against sign-off run 30.
  Setup +12.1 ps, hold +7.6 ps.
- C0, sign-off run 38: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 4 of 4 against A0, goals 9 of 9, record 21 of 21 against sign-off
  run 29. Setup +11.4 ps at SS, hold +6.7 ps at FF, port skew 27.1 ps
  against 35.7 ps, drop 2.47% (VSS) against 2.5%, 227.8 mW at TT on the
  workload, 103,703 cells.

The own checks of all four revisions passed (A0's overflow of 18 tracks
and C0's of 2 open), the two-slot bench (``make sim-slots2``) and the
four-state reset bench on B1's patched RTL (``make b1-sim-reset``) passed,
``make equiv-b0`` and ``make equiv-c0`` proved their netlists EQUIVALENT,
and the views of all four were written and passed the views check at
every corner at 0 and 40 ps of port transition, the underated views
failing (1,074, 1,054 and 1,047 failures at SS, TT and FF for A0 and B0;
1,073, 1,054 and 1,047 for B1; 1,034, 1,028 and 1,021 for C0), with the pin
check of every abstract.

.. code-block:: text

   SIGNOFF PASS almandine_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's and B1's runs again note that the design's flow SDC names A0's
``constraints/func.sdc``, which their function mode does not list; their
modes read ``constraints/b0/func.sdc``, which sources it with B0's row of
the revision table.

The drc draws of the final layouts (``make drc-draws`` for A0 and C0, and
four draws each on B0 and B1; record: DRC on further window draws) ran on
the working build of release 1.3 with the same DEFs, and were not repeated
in this build.

CI's test command (``.ci/run``) passed on a clean clone of cf5db7c, the
commit that adds this record, with an empty HOME, in 20 minutes (1,197 s).
