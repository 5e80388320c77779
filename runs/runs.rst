Runs
====

One row a layout run that decided something. Slack is the layout flow's own
figure at the slow corner (setup) and the worst of the slow and fast corners
(hold), in ps; overflow is global-route overflow in tracks after repair; area is
the design area with the SRAMs in um2. Sign-off's figures stand in the records.

====  =======  ============  ======  =======  ======  ========  ===  ======  =====================================
Run   Commit   Stage         WNS     TNS      Hold    Overflow  DRC  Area    Record
====  =======  ============  ======  =======  ======  ========  ===  ======  =====================================
01    7840638  synthesis     -23.5   -158     n/a     n/a       n/a  41,224  r01_trial_synthesis.rst
02    5352429  placement     -39.0   -550     -10.2   n/a       n/a  44,695  r02_first_layout.rst
02    5352429  detail route  (+19.9) 0        (-16.2) 106       0    45,312  r02_first_layout.rst
03    d461401  placement     +32.8   0        -8.6    n/a       n/a  n/a     r02_first_layout.rst
03    d461401  detail route  -13.8   -28.7    +14.8   143       0    45,524  r02_first_layout.rst
09    f4a59b7  detail route  +42.7   0        +13.1   243       0    n/a     r04_clock_and_ports.rst
19    eaa88ed  detail route  +10.0   0        +15.6   233       0    n/a     r04_clock_and_ports.rst
21    1895ede  detail route  +9.3    0        +12.7   107       0    n/a     r08_power_grid.rst
22    1895ede  detail route  +10.3   0        +13.1   440       0    n/a     r08_power_grid.rst
25    a2d7050  detail route  +9.0    0        +12.2   38        0    n/a     r08_power_grid.rst
26    a2d7050  detail route  +9.6    0        +13.8   20        0    n/a     r08_power_grid.rst
30    d238ed0  detail route  +10.5   0        +14.5   30        0    n/a     r08_power_grid.rst
====  =======  ============  ======  =======  ======  ========  ===  ======  =====================================

Runs 21 to 30 rebuilt the power grid and the clock tree's last repairs. The
drop per rail is in their record: sign-off read 2.22% (VDD) and 2.23% (VSS) on
run 22, and the flow's own analysis read 25.9 and 27.1 mV on run 30. The
commit given is the first that holds the run's flow; runs 21 to 24 and 27 to
30 were built from working copies between commits, as the record says.

Run 02's routed slack is in parentheses because the flow timed it without the
extracted wires (the parasitics were not read back); sign-off's own figures for
that layout are in its record. Run 03 reads them back and also holds scan_en at
0 in the func repair, with a second hold repair under the scan_shift constraints.

Runs 04 to 19 changed the flow only, from the same netlist; the record gives
each one's figures. ``signoff.csv`` is written by the sign-off command
(``signoff run signoff/almandine_iotlb.toml --record``) and holds the figures of
sign-off run 04, whose record is ``r06_signoff_run04.rst``. Sign-off run 05
(``make signoff`` on a clean checkout of b583d6d) judged the same layout and
matched them. Sign-off run 03 judged run 09's layout and sign-off run
04 the layout of commit eaa88ed (run 19). Area is left out where the run
record does not give it.

RTL freeze
----------

The RTL is frozen at commit 7840638, the last one to change ``rtl/``, with
``SWEEP_SLOTS = 8``. Coverage then stood at 100% of lines and 99.6% of
branches and the mutant check at 26 of 30 and 20 of 20 (sign-off runs 03 and
04). The outline is fixed at 211.464 um by 317.25 um. Later RTL changes need
a reason from a report, a review or a failing test.
