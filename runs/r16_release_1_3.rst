Release 1.3: the lost record and the release runs
=================================================

Release 1.3 carries the repair of the fill-drop rule (record: Fill drop:
the lost record and the new layouts) in all four revisions: A0 laid out
again (layout run 51), B0 and B1 as the ECOs on it, and C0 laid out again
(layout run 52). Their figures were recorded first by sign-off runs 26
(A0), 27 (B0), 30 (B1) and 29 (C0) with ``--record`` on the working build,
and stand in ``runs/signoff.csv``.

The release build
-----------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 85ee13b in
a folder of its own, with an empty build folder, from 12:47 to 14:45 (1 h
58 min). It built A0, B0 and B1 beside C0 (A0's flow on eight threads,
C0's on six), and the layouts and ECOs were ready after 11 minutes. The
four sign-off runs then ran one after another on eight jobs, 26 to 31
minutes each, while the own checks, the proofs and the views of all four
revisions ran beside them (all ended within A0's sign-off run). Eight drc
draws on B0 and B1 ran beside the four sign-off runs on the working build (record: DRC on further window draws).

The layouts are those of the recorded runs, byte for byte:

================  ====================================  ================
Revision          DEF                                   MD5
================  ====================================  ================
A0 (layout 53)    ``build/pnr/9_final.def``             538b9123...
B0                ``build/b0/9_final.def``              c597fe86...
B1                ``build/b1/9_final.def``              d85c46dd...
C0 (layout 54)    ``build/c0/pnr/9_final.def``          a8445031...
C0 after its ECO  ``build/c0/eco/9_final.def``          a8445031...
================  ====================================  ================

Layout run 53 has layout run 51's DEF and layout run 54 has run 52's; C0's
ECO stage again changed nothing. The flow's own figures are those of runs
51 and 52: A0 setup +7.2 ps, hold +12.6 ps, 18 tracks of overflow after
the repair (open in ``signoff/pending``); C0 setup +10.0 ps, hold +6.9 ps,
2 tracks.

Release runs
------------

- A0, sign-off run 31: SIGNOFF PASS with ``--release``, 29 checks passed,
  record 21 of 21 against sign-off run 26; frozen, antenna, rebuilt,
  levels and faults not applicable. Setup +12.2 ps at SS, hold +12.6 ps at
  FF, port skew 28.4 ps, power 194.7 mW, drop 1.83% (VSS), 97,909 cells;
  mutants 28 of 30 and 20 of 20 (survivors 1 and 19).
- B0, sign-off run 32: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 6 of 6, goals 6 of 6, record 22 of 22 against sign-off run 27.
  Setup +11.3 ps, hold +7.6 ps, 31 cells added and 52 resized (0.08% of
  A0's cells).
- B1, sign-off run 33: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 11 of 11, goals 6 of 6 (96 nets rerouted), record 21 of 21
  against sign-off run 30. Setup +12.1 ps, hold +7.6 ps.
- C0, sign-off run 34: SIGNOFF PASS with ``--release``, 30 checks passed,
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
check of every abstract. ``make signoff`` exited 0.

.. code-block:: text

   SIGNOFF PASS almandine_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

B0's and B1's runs note that the design's flow SDC names A0's
``constraints/func.sdc``, which their function mode does not list; their
modes read ``constraints/b0/func.sdc``, which sources it with B0's row of
the revision table. The note stood in sign-off runs 27 and 30 too.

CI's test command last ran on a clean clone at 4b2cd08 (21 minutes, with
an empty HOME), and CI passed at the stop that landed 85ee13b; the
commits between change documents and records only. The drc draws of A0 and C0 on these layouts
(``make drc-draws``) ran on the working build of 4b2cd08, with the same
DEFs, and were not repeated in the release build.
