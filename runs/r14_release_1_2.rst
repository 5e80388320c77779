Release 1.2: C0 and the release runs
====================================

Release 1.2 adds revision C0, the 1.4 GHz speed grade (record: Revision C0:
the 1.4 GHz speed grade), to A0, B0 and B1 of release 1.1. C0's figures
were recorded first by sign-off run 21 (``make signoff-c0
SIGNOFF_ARGS=--record`` on a working build of d5e04bc), and committed in
49e2534.

The release build
-----------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of 49e2534 in
a folder of its own, with an empty build folder, from 21:41 to 01:04 (3 h 23 min).
It built A0, B0 and B1 beside C0 (A0's flow on eight threads, C0's on six),
and the layouts were ready after 13 minutes. The four sign-off runs then
ran one after another on eight jobs, while the own checks, the proofs and
the views of all four revisions ran beside them (all ended within A0's
sign-off run). Two C0 drc draws (two cores each) ran beside the first 20
minutes of the build, and two more beside A0's and B0's sign-off runs
(record: DRC on further window draws).

The layouts are those of the earlier runs, byte for byte:

================  ====================================  ================
Revision          DEF                                   MD5
================  ====================================  ================
A0 (layout 48)    ``build/pnr/9_final.def``             93b12ac1...
B0                ``build/b0/9_final.def``              6a83374b...
B1                ``build/b1/9_final.def``              6da511cc...
C0 (layout 49)    ``build/c0/pnr/9_final.def``          ea37048e...
C0 after its ECO  ``build/c0/eco/9_final.def``          24b2a1f1...
================  ====================================  ================

A0's, B0's and B1's are release 1.1's (layout runs 39 to 42 and their
ECOs); C0's flow gave layout run 47's DEF, and its ECO stage gave the DEF
of sign-off run 21.

Release runs
------------

- A0, sign-off run 22: SIGNOFF PASS with ``--release``, 29 checks passed,
  record 21 of 21 against sign-off run 10; frozen, antenna, rebuilt,
  levels and faults not applicable. Setup +10.8 ps at SS, hold +12.3 ps at
  FF, port skew 21.0 ps, power 193.1 mW, drop 1.79%, 90,533 cells: release
  1.1's figures.
- B0, sign-off run 23: SIGNOFF PASS with ``--release``, 30 checks passed,
  record 22 of 22 against run 11. Setup +10.4 ps, hold +7.3 ps, 40 cells
  added and 55 resized.
- B1, sign-off run 24: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 11 of 11, goals 6 of 6 (110 nets rerouted), record 21 of 21
  against run 12. Setup +10.0 ps, hold +7.3 ps.
- C0, sign-off run 25: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 4 of 4 against A0, goals 9 of 9, record 21 of 21 against sign-off
  run 21. Setup +0.67 ps at SS (``cmd_data[58]`` into the command queue),
  hold +7.0 ps at FF, port skew 26.8 ps against 35.7 ps, drop 2.35%,
  224.8 mW at TT on the workload, 98,183 cells: the figures of run 21.

The own checks of all four revisions passed (A0's with the global-route
overflow open), ``make equiv-b0`` and ``make equiv-c0`` proved their
netlists EQUIVALENT, and the views of all four were written and passed
the views check at every corner at 0 and 40 ps of port transition, the
underated views failing (1,073, 1,055 and 1,040 failures at SS, TT and FF
for A0, B0 and B1; 1,047, 1,038 and 1,034 for C0), with the pin check of
every abstract.
``make signoff`` exited 0.

.. code-block:: text

   SIGNOFF PASS almandine_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run in this release: a clean-clone run of CI's test command after the
changes of this release (the release build ran C0's ECO stage, own checks
and proofs from a clean checkout), and further drc draws on B0 and B1.
