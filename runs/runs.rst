Runs
====

One row a layout run that decided something. Slack is the layout flow's own
figure at the slow corner (setup) and the worst of the slow and fast corners
(hold), in ps; overflow is global-route overflow in tracks after repair; area is
the design area with the SRAMs in um2, and util the utilization that the flow's
final area report gives with it. Every run from 39 on gives both; the folders
that held the reports of runs 30 to 38 were reused by later runs, so their area
is not known. Sign-off's figures stand in the records.

====  =======  ============  =======  =======  =======  ========  ===  ======  =====  ==========================
Run   Commit   Stage         WNS      TNS      Hold     Overflow  DRC  Area    Util   Record (title)
====  =======  ============  =======  =======  =======  ========  ===  ======  =====  ==========================
01    7840638  synthesis     -23.5    -158     n/a      n/a       n/a  41,224  n/a    Run 01: trial synthesis
02    5352429  placement     -39.0    -550     -10.2    n/a       n/a  44,695  n/a    Run 02: first layout
02    5352429  detail route  (+19.9)  0        (-16.2)  106       0    45,312  n/a    Run 02: first layout
03    d461401  placement     +32.8    0        -8.6     n/a       n/a  n/a     n/a    Run 02: first layout
03    d461401  detail route  -13.8    -28.7    +14.8    143       0    45,524  n/a    Run 02: first layout
09    f4a59b7  detail route  +42.7    0        +13.1    243       0    n/a     n/a    Runs 04 to 11: clock tree
19    eaa88ed  detail route  +10.0    0        +15.6    233       0    n/a     n/a    Runs 04 to 11: clock tree
21    1895ede  detail route  +9.3     0        +12.7    107       0    n/a     n/a    Power grid rework
22    1895ede  detail route  +10.3    0        +13.1    440       0    n/a     n/a    Power grid rework
25    a2d7050  detail route  +9.0     0        +12.2    38        0    n/a     n/a    Power grid rework
26    a2d7050  detail route  +9.6     0        +13.8    20        0    n/a     n/a    Power grid rework
30    d238ed0  detail route  +10.5    0        +14.5    30        0    n/a     n/a    Power grid rework
31    6446e07  detail route  +10.5    0        +14.5    30        0    n/a     n/a    Release 1.0
32    f8e15b3  detail route  +9.0     0        +14.6    9         0    n/a     n/a    Spare cells and revision B1
33    f8e15b3  detail route  +8.5     0        +12.6    9         0    n/a     n/a    Spare cells and revision B1
34    f8e15b3  detail route  +7.6     0        +14.9    10        0    n/a     n/a    Spare cells and revision B1
36    798e521  detail route  +9.7     0        +12.1    10        0    n/a     n/a    Spare cells and revision B1
37    798e521  detail route  +7.9     0        +12.9    11        0    n/a     n/a    Spare cells and revision B1
38    b85499a  detail route  +7.9     0        +12.9    11        0    n/a     n/a    Spare cells and revision B1
39    4de8929  detail route  +9.9     0        +12.3    26        0    45,737  71%    Spare cells and revision B1
40    4de8929  detail route  +9.9     0        +12.3    26        0    45,737  71%    Release 1.1
41    e87e450  detail route  +9.9     0        +12.3    26        0    45,737  71%    Release 1.1: views and release runs
42    ecda6ee  detail route  +9.9     0        +12.3    26        0    45,737  71%    Release 1.1: views and release runs
43    a38cb8a  detail route  -47.7    -3,289   +12.2    30        0    46,796  72%    Revision C0
44    a38cb8a  detail route  +11.0    0        +7.1     44        0    46,556  72%    Revision C0
45    c0b2c70  detail route  +10.4    0        +6.6     1         0    46,537  72%    Revision C0
46    a5ba336  detail route  +8.7     0        +6.4     4         0    46,501  72%    Revision C0
47    3e6654f  detail route  +4.5     0        +7.1     0         0    46,496  72%    Revision C0
48    49e2534  detail route  +9.9     0        +12.3    26        0    45,737  71%    Release 1.2
49    49e2534  detail route  +4.5     0        +7.1     0         0    46,496  72%    Release 1.2
50    6f586f5  detail route  +1.2     0        +12.9    21        0    n/a     n/a    Fill drop: the lost record
51    0a30812  detail route  +7.2     0        +12.6    18        0    46,596  72%    Fill drop: the lost record
52    6f586f5  detail route  +10.0    0        +6.9     2         0    47,123  73%    Fill drop: the lost record
53    85ee13b  detail route  +7.2     0        +12.6    18        0    46,596  72%    Release 1.3
54    85ee13b  detail route  +10.0    0        +6.9     2         0    47,123  73%    Release 1.3
55    7508ab0  detail route  +7.2     0        +12.6    18        0    46,596  72%    Release 1.4
56    7508ab0  detail route  +10.0    0        +6.9     2         0    47,123  73%    Release 1.4
====  =======  ============  =======  =======  =======  ========  ===  ======  =====  ==========================

Runs 21 to 30 rebuilt the power grid and the clock tree's last repairs. The
drop per rail is in their record: sign-off read 2.22% (VDD) and 2.23% (VSS) on
run 22, and the flow's own analysis read 25.9 and 27.1 mV on run 30 with
default activity (11.9 and 14.0 mV on run 31 with the workload's). The
commit given is the first that holds the run's flow; runs 21 to 24 and 27 to
30 were built from working copies between commits, as the record says.

Run 02's routed slack is in parentheses because the flow timed it without the
extracted wires (the parasitics were not read back); sign-off's own figures for
that layout are in its record. Run 03 reads them back and also holds scan_en at
0 in the func repair, with a second hold repair under the scan_shift constraints.

Runs 04 to 19 changed the flow only, from the same netlist; the record gives
each one's figures. Sign-off run 03 judged run 09's layout and sign-off run 04
(record: Sign-off run 04) the layout of commit eaa88ed (run 19); sign-off run
05 (``make signoff`` on a clean checkout of b583d6d) judged the same layout and
matched them. Area is left out where the run record does not give it.

Run 31 is the layout that ``make signoff`` built on a clean checkout of
6446e07 for release 1.0; its DEF is the same as run 30's. Sign-off runs 06
(A0) and 07 (B0) judged it with ``--record``, and ``signoff.csv``, which the
sign-off command writes, now holds their figures (rows ``almandine_iotlb``
and ``almandine_iotlb_b0``). The release runs on the same build are sign-off
runs 08 (A0) and 09 (B0). Their record is Release 1.0.

RTL freeze
----------

The RTL is frozen at commit 7840638, the last one to change ``rtl/``, with
``SWEEP_SLOTS = 8``. Coverage then stood at 100% of lines and 99.6% of
branches and the mutant check at 26 of 30 and 20 of 20 (sign-off runs 03 and
04). The outline is fixed at 211.464 um by 317.25 um. Later RTL changes need
a reason from a report, a review or a failing test.

Runs 32 to 40 put the spare cells into A0. Run 32 missed the hold-buffer
limit (8.80% of cell area); runs 33 to 35 changed only the tree's rounds on
run 32's placement (run 35 stopped in the tree stage with SRAMs short of
their advance and is not in the table); run 36 stitches the chains again in
clock-leaf order after the tree (3.21%), and run 37 gives output ports a
BUFx4f where they lack a buffer, for B0's 90 ps. Run 37's netlist failed the
equivalence proof, and run 38 (``make signoff`` on a clean checkout of
b85499a, the same DEF) failed sign-off's crossings check; run 39 mends both
restitch faults. Runs 33 to 37 and 39 were built from working copies between
commits, as the record says. Run 40 is the layout of ``make signoff`` on a
clean checkout of 4de8929 for release 1.1, with the same DEF as run 39.
Their record is Spare cells and revision B1. Sign-off runs 10 (A0), 11 (B0) and 12 (B1)
judged run 40 and the ECOs on it, all SIGNOFF PASS, and ``signoff.csv`` holds
their figures.

Runs 41 and 42 are the layouts of ``make signoff SIGNOFF_ARGS=--release`` on
clean checkouts of e87e450 and ecda6ee, which change the views and checks and
no layout input; both have the DEF of runs 39 and 40 (MD5 93b12ac1...). Run
41's make stopped at the B0 ECO when the disk filled. Sign-off runs 14 (A0,
on run 41) and 15, 16 and 17 (A0, B0 and B1, on run 42) are release runs.
Their record is Release 1.1: timing views with the block's derates, and the
release runs.

Runs 43 to 47 are layouts of revision C0 at 714 ps, in ``build/c0/pnr``
(record: Revision C0: the 1.4 GHz speed grade). Run 43 is the flow of
a38cb8a with A0's settings. Run 44 was built from a working copy after
a38cb8a with settings that no commit holds (140 um tree spacing and
incremental global routing after the repair; the record names them). Runs
45, 46 and 47 are the flows of c0b2c70, a5ba336 and 3e6654f as committed,
and C0's ECO stage and sign-off start from run 47 (run 47's flow figures are
before the ECO; after the ECO of 1ab97bd, setup +6.7 ps and hold +7.1 ps;
after that of d5e04bc, which also grows the clock drivers of late port
register branches, setup +0.03 ps and hold +7.1 ps, sign-off run 21). Slack is at 714 ps, and hold uses
C0's 10 ps uncertainty.

Runs 48 and 49 are the layouts of ``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of 49e2534. Run 48 (A0) has the DEF of runs 39 to 42 (MD5
93b12ac1...), and the B0 and B1 ECOs on it gave release 1.1's DEFs. Run 49
(C0) has run 47's DEF (MD5 ea37048e...), and C0's ECO stage on it gave the DEF
of sign-off run 21 (MD5 24b2a1f1...). Sign-off runs 22 to 25 (A0, B0, B1 and
C0) are its release runs. Their record is Release 1.2: C0 and the release runs.

Runs 50 to 52 are the layouts of the lost record (record: Fill drop: the
lost record and the new layouts), built from the working copies of the
commits named. Run 50 (A0) sized its outline from the grown cell area, to
213.08 um by 319.68 um, outside the locked die area, and was not signed off;
run 51 (A0) holds the core width of the RTL freeze. Run 52 is C0, whose ECO
stage changed nothing. Sign-off runs 26 (A0), 27 (B0), 28 and 30 (B1) and
29 (C0) judged runs 51 and 52 and the ECOs on run 51, with ``--record``;
run 28 failed its crossings check on the name of a spare flop in B1's
configuration, and run 30 repeated it after the name was mended.

Runs 53 (A0) and 54 (C0) are the layouts of ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of 85ee13b, with the DEFs of runs
51 (MD5 538b9123...) and 52 (MD5 a8445031...); the B0 and B1 ECOs on run 53
gave the DEFs of sign-off runs 27 and 30, and C0's ECO stage changed
nothing. Sign-off runs 31 to 34 (A0, B0, B1 and C0) are its release runs.
Their record is Release 1.3: the lost record and the release runs.

Runs 55 (A0) and 56 (C0) are the layouts of ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of 7508ab0, with the DEFs of runs
51 and 53 (MD5 538b9123...) and 52 and 54 (MD5 a8445031...); the B0 and B1
ECOs on run 55 gave the DEFs of sign-off runs 27 and 30 again, and C0's ECO
stage changed nothing. Sign-off runs 35 to 38 (A0, B0, B1 and C0) are its
release runs. Their record is Release 1.4: the lost record's bound in the
documents.
