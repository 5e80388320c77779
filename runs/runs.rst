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
03    RUN03    placement     +32.8   0        -8.6    n/a       n/a  n/a     r02_first_layout.rst
03    RUN03    detail route  -13.8   -28.7    +14.8   143       0    45,524  r02_first_layout.rst
====  =======  ============  ======  =======  ======  ========  ===  ======  =====================================

Run 02's routed slack is in parentheses because the flow timed it without the
extracted wires (the parasitics were not read back); sign-off's own figures for
that layout are in its record. Run 03 reads them back and also holds scan_en at
0 in the func repair, with a second hold repair under the scan_shift constraints.
