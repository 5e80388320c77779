DRC on further window draws
===========================

On ASAP7, sign-off's drc check runs the flow's KLayout deck on 10 um windows
of the die, not on the whole GDS. A0's die (211.464 by 317.25 um) has 704
windows, 22 by 32, and every run judges 141 of them, drawn with more weight
where the signal wiring is dense. The release runs 15 to 17 gave no
``--seed``, so they judged the default draw (seed 0), and left 563 windows of
each layout unjudged.

To see more of the die, we ran the drc check alone on the A0 layout of
release 1.1 (commit ecda6ee, layout run 42, ``build/pnr/9_final.gds`` with its
``9_final.def``, the same files as sign-off run 15) with four further draws.
The runs went one after the other in the background, each on four cores:

.. code-block:: text

   signoff run signoff/almandine_iotlb.toml --only drc --seed N -j 4 --out build/drc_a0_seedN

A run with ``--only`` ends SIGNOFF PARTIAL and signs nothing off. In every
draw the check first held the GDS to the database (no wire, via, pin or cell
differs), and the deck ran all 258 rules in each of the 141 windows.

A0 draws
--------

Seed 0 is sign-off run 15's drc check, given for comparison. Stock markers
lie in rules that stock blocks break too, and the check counts them without
judging them.

======  ==========  ==============  ==================  =======  ==========
Seed    Windows     Judged markers  Stock markers       drc      Wall time
======  ==========  ==============  ==================  =======  ==========
0       141 of 704  0               87,093 (15 rules)   pass     50.3 min
1       141 of 704  0               89,259 (13 rules)   pass     36.3 min
2       141 of 704  0               92,080 (13 rules)   pass     37.4 min
3       141 of 704  0               89,142 (15 rules)   pass     32.6 min
4       141 of 704  0               89,518 (13 rules)   pass     33.6 min
======  ==========  ==============  ==================  =======  ==========

Seed 0's time is that of run 15, on eight jobs beside the other checks.
Seeds 1 to 4 each used 6,900 to 7,800 s of processor time, and the run's
processes together peaked at 4.1 GB (summed every 5 s). The largest single
process reached 4.08 GB.

Markers by rule, all of them in stock rules:

===============  ======  ======  ======  ======  ======
Rule             Seed 0  Seed 1  Seed 2  Seed 3  Seed 4
===============  ======  ======  ======  ======  ======
GATE.S.1         44      11      11      55      33
LIG.LISD.S.7     388     288     272     270     340
LIG.S.4-5        4,614   4,113   4,061   4,517   4,571
LIG.SDT.S.8      4       0       0       1       0
M1.S.2           5,380   4,871   4,814   5,370   5,333
M4.S.5           5,402   5,797   5,407   5,493   5,523
M5.S.5           1,551   1,758   1,775   1,656   1,660
M8.W.2           5,628   5,098   5,511   5,211   5,439
V0.S.1           140     114     118     116     127
V1.S.4           8       0       0       2       0
V2.M3.AUX.2      10,946  9,943   10,849  10,171  10,598
V4.M5.AUX.2      6,056   6,059   6,603   6,156   6,170
V5.M6.AUX.2      26,310  28,916  28,701  27,383  27,617
V6.M7.AUX.2      6,748   7,216   7,845   7,306   7,149
V7.M8.AUX.2      13,874  15,075  16,113  15,435  14,958
===============  ======  ======  ======  ======  ======

No judged rule had a marker in any draw, so there was no fault to trace in
the layout and no change to the flow follows from these runs.

We placed each window of a draw on the die by the shapes in its cut GDS.
The five draws together judged 333 distinct windows. Seeds 1 to 4 added 192
windows to the 141 of seed 0, and 11 windows were drawn every time. Of the
die's area outside the SRAMs, seed 0 alone covered about 37% and the five
draws together about 76%.

Not judged
----------

- 371 windows were in none of the five draws. Of these, 306 lie at least
  half over an SRAM, where the deck sees only the macro's LEF pins. The
  other 65 are mostly standard cells, and 32 of them hold no SRAM at all
  (about half of those at the north and south ends of the channels).
- Markers in the 15 stock rule classes are counted, not judged.
- The deck's density rules and Magic's rules were not run, and no run
  checked the whole die at once.
- No further draw was run on B0 or B1.

C0 draws
--------

C0's final layout (layout run 47 with C0's ECO stage, ``build/c0/eco``) was
judged with the default draw in sign-off run 20 and with further draws, each
alone with its own ``--out``:

.. code-block:: text

   signoff run signoff/almandine_iotlb_c0.toml --only drc --seed N -j 2 --out build/drc_c0_seedN

======  ==========  ==============  ==================  =======  ==========
Seed    Windows     Judged markers  Stock markers       drc      Wall time
======  ==========  ==============  ==================  =======  ==========
0       141 of 704  0               108,458 (15 rules)  pass     sign-off run 20
1       141 of 704  0               109,292 (14 rules)  pass     63 min
2       141 of 704  0               111,037 (15 rules)  pass     62 min
3       141 of 704  0               109,935 (14 rules)  pass     49 min
4       141 of 704  0               109,453 (15 rules)  pass     51 min
======  ==========  ==============  ==================  =======  ==========

Seeds 3 and 4 ran with ``-j 3``. The windows
of C0's draws were not placed on the die, so their coverage is not known.

C0 draws on the final layout after the port-skew correction
-----------------------------------------------------------

C0's ECO stage of d5e04bc resized and moved cells of the final layout (137
resized, 94 moved, 409 nets routed again; record: Revision C0: the 1.4 GHz
speed grade), so the draws above no longer describe it. Its final layout
(``build/c0/eco`` of the working build of d5e04bc, the layout of sign-off
run 21) was drawn again the same way, two draws at a time on two cores each:

======  ==========  ==============  ==================  =======  ==========
Seed    Windows     Judged markers  Stock markers       drc      Wall time
======  ==========  ==============  ==================  =======  ==========
0       141 of 704  0               108,289 (15 rules)  pass     sign-off run 21
1       141 of 704  0               109,333 (14 rules)  pass     69 min
2       141 of 704  0               111,166 (15 rules)  pass     68 min
3       141 of 704  0               110,030 (14 rules)  pass     64 min
4       141 of 704  0               109,576 (15 rules)  pass     65 min
======  ==========  ==============  ==================  =======  ==========

Seeds 1 and 2 ran while sign-off run 21 and the first stage of the release
build ran beside them, seeds 3 and 4 beside the release's sign-off runs.
As for the earlier C0 draws, the windows were not placed on the die.

Draws on the layouts of the lost record
---------------------------------------

The fill-drop repair gave new final layouts of A0 (layout run 51) and C0
(layout run 52, whose ECO stage changed nothing), so the draws above no
longer describe them. Both were drawn again on the working build of
4b2cd08, three draws of each at a time on two cores each, and seed 4 of
each on three cores:

.. code-block:: text

   signoff run signoff/almandine_iotlb.toml --only drc --seed N -j 2 --out build/drc_a0_seedN
   signoff run signoff/almandine_iotlb_c0.toml --only drc --seed N -j 2 --out build/drc_c0_seedN

==========  ======  ==========  ==============  ==================  =======  ===============
Layout      Seed    Windows     Judged markers  Stock markers       drc      Wall time
==========  ======  ==========  ==============  ==================  =======  ===============
A0 run 51   0       141 of 704  0               86,273 (15 rules)   pass     sign-off run 26
A0 run 51   1       141 of 704  0               88,845 (15 rules)   pass     32 min
A0 run 51   2       141 of 704  0               90,606 (13 rules)   pass     32 min
A0 run 51   3       141 of 704  0               86,363 (15 rules)   pass     32 min
A0 run 51   4       141 of 704  0               88,913 (13 rules)   pass     21 min
C0 run 52   0       141 of 704  0               106,982 (16 rules)  pass     sign-off run 29
C0 run 52   1       141 of 704  0               110,999 (14 rules)  pass     32 min
C0 run 52   2       141 of 704  0               108,927 (15 rules)  pass     31 min
C0 run 52   3       141 of 704  0               109,283 (15 rules)  pass     32 min
C0 run 52   4       141 of 704  0               112,324 (16 rules)  pass     21 min
==========  ======  ==========  ==============  ==================  =======  ===============

The windows of these draws were not placed on the die, so their coverage
is not known.

Draws on B0 and B1
------------------

B0 and B1 are ECOs on A0's layout run 51 (B0 adds 31 cells and resizes
52; B1 reroutes 96 nets), so their own windows were drawn too, four draws
of each, on the working build of 4b2cd08, whose DEFs are those of release
1.3 (MD5 c597fe86... and d85c46dd...). Seeds 1 and 2 of both ran four at a
time on two cores each beside release runs 31 and 32, and seeds 3 and 4
beside release runs 33 and 34:

.. code-block:: text

   signoff run signoff/almandine_iotlb_b0.toml -D b0=build/b0 --only drc --seed N -j 2 --out build/drc_b0_seedN
   signoff run signoff/almandine_iotlb_b1.toml -D b1=build/b1 --only drc --seed N -j 2 --out build/drc_b1_seedN

==========  ======  ==========  ==============  ==================  =======  ===============
Layout      Seed    Windows     Judged markers  Stock markers       drc      Wall time
==========  ======  ==========  ==============  ==================  =======  ===============
B0          0       141 of 704  0               86,285 (15 rules)   pass     sign-off run 27
B0          1       141 of 704  0               88,872 (15 rules)   pass     35 min
B0          2       141 of 704  0               90,628 (13 rules)   pass     34 min
B0          3       141 of 704  0               86,371 (15 rules)   pass     36 min
B0          4       141 of 704  0               88,936 (13 rules)   pass     37 min
B1          0       141 of 704  0               86,324 (15 rules)   pass     sign-off run 30
B1          1       141 of 704  0               88,911 (15 rules)   pass     34 min
B1          2       141 of 704  0               90,671 (13 rules)   pass     34 min
B1          3       141 of 704  0               86,414 (15 rules)   pass     36 min
B1          4       141 of 704  0               89,078 (13 rules)   pass     37 min
==========  ======  ==========  ==============  ==================  =======  ===============

As on A0 and C0, the windows of these draws were not placed on the die,
so their coverage is not known.
