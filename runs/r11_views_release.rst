Release 1.1: timing views with the block's derates, and the release runs
========================================================================

Release 1.1's first ``make signoff`` (commit 4de8929, sign-off runs 10 to 12)
passed A0, B0 and B1 but stopped while it wrote B0's views, and its release
runs were not run. The release review also found that the timing views'
clock-to-output arcs lack the block's 5% derates. This record covers the views'
fix and its check, and the release runs.

Timing views
------------

The block's own timing of ``cmd_ready`` at SS on layout run 40 (the router's
timing analysis in the session that writes the view, with the same libraries,
wires and constraints) gave a latest arrival of 849.2 ps after the clock edge,
where the view's late arc read 808.8 ps at the 4 fF load, which is 849.2 / 1.05.
The clock tree's latest register arrival was 630.4 ps against the view's
600.4 ps (630.4 / 1.05), and the earliest 437.4 ps against 460.4 ps (437.4 /
0.95). The setup and hold arcs of ``cmd_valid`` equalled the block's own
requirement without the clock uncertainty (-232.75 ps and 438.93 ps at ideal
transitions), so the model writer derates those and leaves the clock-to-output
and clock-tree arcs underated.

Every cell and net on a clock-to-output or clock-tree path carries the same
derate (the SRAMs' 10% lies on none of them), so ``scripts/derate_view.py``
scales those arcs as a whole: late by 1.05, early (the groups with an
``sdf_cond``) by 0.95, transitions unchanged. ``scripts/check_views.py``
compares every port arc of each corner's view with the block's reference
timing of that corner (``flow/views.tcl``, view ``reference``), at ideal port
transitions and the SDC's 4 fF load plus the pin's own capacitance, within
3 ps.

The lookup needs the pin's own capacitance: the writer gives each output pin
the capacitance of its net inside the block and starts the load index there,
and a chip's timing analysis counts it into the net (OpenSTA gave 11.18 fF on
``cpl_data[0]`` with 4 fF set). Looked up at 4 fF alone, the output arcs read
up to 20 ps low.

The check on layout run 40's A0 (the views written from that layout in a
scratch folder, largest difference view minus block, ps):

==========  ==========  ==========  ==========  ==========  ==========  ==========
Corner      setup       hold        late        early       tree late   tree early
==========  ==========  ==========  ==========  ==========  ==========  ==========
SS          +4.50       -13.07      +1.57       -1.24       -0.00       -0.00
TT          +1.40       -8.04       +1.12       -1.01       +0.00       -0.00
FF          +0.91       -6.22       +0.84       -0.77       -0.01       -0.00
==========  ==========  ==========  ==========  ==========  ==========  ==========

1,032 setup and 1,032 hold arcs, 506 late and 506 early clock-to-output arcs
and 4 clock-tree arcs of each kind were compared at each corner. Over the
tolerance: 50 hold arcs at SS, 38 at TT and 24 at FF, all on ``lk0_req_iova``,
``lk1_req_iova`` and ``wf_iova`` bits, and three ``ring_in_data`` setup arcs
at SS. The hold arcs are optimistic. The block's earliest path from
``lk0_req_iova[29]`` at SS runs through ``_065692_/CON`` and on to
``_065692_/SN`` of a FAx1 (13.5 ps), whose library has that arc; the view's
requirement of 404.8 ps against the block's 414.1 ps fits a later path that
leaves it out. Both items stand open in ``signoff/pending``.

The views as the router wrote them fail the same check at every corner
(``make check-views-raw``): 1,073 failures at SS, 1,055 at TT and 1,040 at
FF, the late arcs by up to 46.0 ps and the clock-tree arcs by up to 31.3 ps at
SS. ``make check-views-bad`` fails five small views with one fault each
(underated arcs, 10 ps optimistic hold, a missing arc, an unreadable number)
and passes the good one and the optimistic one with its item listed open.

The resets ``rst_n`` and ``ring_rst_n`` are timed in the block as paths from
an unclocked port under a maximum delay, so their arcs are noted, not compared.

Sign-off run 13: B1 release run on the first build, stopped
-----------------------------------------------------------

``signoff run signoff/almandine_iotlb_b1.toml --release -j 8`` ran on the
build of the first ``make signoff`` (a checkout of e963612, which adds only
the figures and records of sign-off runs 10 to 12 to 4de8929). It was stopped
after 43 minutes, because the whole sign-off of the next run (run 14) had
started beside it, and two whole sign-offs at once left 10 GB of memory free.
The 24 checks that had ended all passed, mutants (27 of 30, 20 of 20) and
gatesim among them; drc, the SDC and clock checks, goals, faults and record
had not ended. It gives no verdict.

Sign-off run 14: the first release make signoff, stopped by a full disk
-----------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of e87e450 with
an empty build folder. It built layout run 41 (the DEF of runs 39 and 40) and
ran A0's release run, sign-off run 14: SIGNOFF PASS, 29 checks passed, record
judged (21 of 21 items passed against sign-off run 10's figures in
``runs/signoff.csv``), with frozen,
antenna, rebuilt, levels and faults not applicable. The own checks passed.
The B0 ECO then stopped writing its database: the disk was full (``No space
left on device``) with the build folders of earlier sessions, and every later
step failed on that. ``make signoff`` exited 2 after 4,384 s. The old build
folders were deleted (66 GB free after) and the release was run again from
the next commit.

Sign-off runs 15 to 17: make signoff with release runs
------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean clone of ecda6ee with
an empty build folder, on eight sign-off jobs. Layout run 42 has the DEF of
runs 39 to 41 (MD5 93b12ac1...), with the flow's setup +9.9 ps and hold
+12.3 ps, 26 tracks of global-route overflow (open) and no router DRC; 45,737
um2, 71%.

- A0, sign-off run 15: SIGNOFF PASS with ``--release``, 29 checks passed,
  record 21 of 21 against sign-off run 10; frozen, antenna, rebuilt, levels
  and faults not applicable. Setup +10.8 ps at SS, hold +12.3 ps at FF, power
  193.1 mW, utilization 70.6%, 90,533 cells: the figures of run 10. The own
  checks passed, with the overflow open.
- B0, sign-off run 16: SIGNOFF PASS with ``--release``, 30 checks passed,
  record 22 of 22 against run 11. 95 cells touched (40 added, 55 resized),
  setup +10.4 ps, hold +7.3 ps; ``make equiv-b0`` EQUIVALENT; B0's own
  checks passed.
- B1, sign-off run 17: SIGNOFF PASS with ``--release``, 30 checks passed,
  frozen 11 of 11, goals 6 of 6 (110 nets rerouted), record 21 of 21 against
  run 12. The ECO changed no cell and rerouted 106 touched nets with no DRC;
  setup +9.88 ps and hold +7.33 ps by the ECO's own figures, +10.0 ps and
  +7.3 ps by sign-off. B1's own checks passed.

The views of all three revisions were written and checked: the LEF pin check
passed, and ``check-views`` gave for B0 and B1 the largest differences of
the A0 table above within 0.07 ps and the same counts over the tolerance
(50, 38 and 24 hold arcs, three setup arcs at SS), with the underated views
failing at every corner (1,073, 1,055 and 1,040 failures). ``make signoff``
exited 0 after 14,081 s (3 h 55 min).

.. code-block:: text

   SIGNOFF PASS almandine_iotlb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS almandine_iotlb_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   open  50 arcs over the tolerance (listed as view_hold_arcs)
   open  3 arcs over the tolerance (listed as view_setup_arcs)
   check-views-raw: the underated ss view fails: check_views: 1073 failures

Not checked
-----------

- The drc deck ran on 141 of the die's 704 windows in every run.
- With ``view_hold_arcs`` listed, the views check shows a hold difference of
  any size as open; the figures stand in each check file.
- The views are compared at ideal port transitions and the SDC's load only,
  one point of each table; the tables' slopes are not compared.
