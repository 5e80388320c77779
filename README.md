# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
(`almandine_iotlb`, no hierarchy) in ASAP7 at 1.2 GHz, and at 1.4 GHz in
revision C0.

<img src="runs/almandine_iotlb_grid.png" width="240" alt="A0: final layout with the M8 and M9 power grid (layout run 40)"> <img src="runs/almandine_iotlb_c0_placement.png" width="240" alt="C0: placed layout of run 47, the same four bank columns and band at 714 ps">

**Release 1.2** is the latest release: commit 49e2534, with SIGNOFF PASS
for A0 (`almandine_iotlb`, sign-off run 22), B0 (`almandine_iotlb_b0`, run
23), B1 (`almandine_iotlb_b1`, run 24) and C0 (`almandine_iotlb_c0`, run
25), all release runs of one `make signoff SIGNOFF_ARGS=--release` on a
clean checkout (release 1.1 is commit ecda6ee, release 1.0 f41c54a). Its
figures stand in `runs/signoff.csv` and in the table below. Release 1.2
adds revision C0, the 1.4 GHz speed grade: B1's function laid out afresh at
a 714 ps `clk` in A0's outline, ports, pins and pin order. C0's limiting
class is the command inputs into the command queue (`cmd_data[58]` into
`u_queue.gen_entry[1].word[58]`, +0.7 ps at SS). Its registers' clock
arrives 279 to 379 ps after the edge at SS, 14.39% of its 98,183 cells are
SLVT, and it draws 224.8 mW at TT on the workload (A0 193.1 mW). The
hand-off views of every revision are aligned with the block's own timing,
so no setup or hold arc is optimistic. A0, B0 and B1 have release 1.1's
DEFs (MD5 93b12ac1..., 6a83374b... and 6da511cc...) and figures. Run
records: Release 1.2: C0 and the release runs; Revision C0: the 1.4 GHz
speed grade; DRC on further window draws (in `runs/`).

## RTL freeze

The RTL is frozen at commit 7840638 (`SWEEP_SLOTS = 8`). The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), 65.9% utilized with the
SRAMs at the floorplan stage; the locked limits hold the die area. B0 changes
no RTL and no test, so it is a timing change made by the scripted ECO (`make
b0`) on a copy of the routed A0. B1's RTL, reference model and bench changes
are patches in `eco/b1/` that make applies to a copy (`make b1-src`); the
frozen RTL and bench stay as they are.

## Targets and results

A0 is sign-off run 22 on layout run 48, B0 sign-off run 23 on the B0 ECO of
it, B1 sign-off run 24 on the B1 ECO of B0, and C0 sign-off run 25 on layout
run 49 with C0's ECO stage, all release runs from one `make signoff` on a
clean checkout of commit 49e2534; every own check passed in the same build
(A0's overflow open).
Release 1.1's runs 15 to 17 (layout run 42) gave A0's, B0's and B1's
figures, and sign-off run 21, C0's recorded run, gave C0's. Sign-off runs 10, 11
and 12 (commit 4de8929, layout run 40, the same DEF) gave the same figures.
"Flow" marks the layout flow's or an ECO's own figure, "own" the project's
own checks in the same run.

| Target | Specification | A0 (sign-off run 22) | B0 (sign-off run 23) | B1 (sign-off run 24) | C0 (sign-off run 25) |
|---|---|---|---|---|---|
| Core clock | A0, B0, B1 833 ps (1.2 GHz), C0 714 ps (1.4 GHz), setup at SS | +10.8 ps (`cmd_data[20]` into the command queue); flow +9.9 ps | +10.4 ps; flow +9.9 ps | +10.0 ps; flow +9.9 ps | 714 ps: +0.7 ps (SS, `cmd_data[58]` into the command queue); flow +0.03 ps after the ECO |
| Hold | A0 5 ps, B0, B1 and C0 10 ps uncertainty | +12.3 ps at FF | +7.3 ps at FF | +7.3 ps at FF | +7.0 ps at FF (10 ps uncertainty) |
| Max transition | A0 120 ps, B0, B1 and C0 90 ps | 113.9 ps at SS | 87.1 ps at SS | 87.2 ps at SS | within 90 ps (electrical passed) |
| Clock-path slew | 90 ps (SDC) | own: 73.6 ps at SS, 40.9 ps at FF | own: 73.6 ps at SS, 41.0 ps at FF | own: 73.7 ps at SS, 41.0 ps at FF | own: 79.3 ps at SS, 61.5 ps at FF |
| Clock slew at the registers | 60 ps at TT | 31.4 ps | 31.4 ps | 31.4 ps | 35.4 ps |
| Port skew | 5% of the period (41.65 ps; C0 35.7 ps) | 21.0 ps (SS) | 21.0 ps (SS) | 20.9 ps (SS) | 26.8 ps (SS), 22.8 ps (TT), 21.6 ps (FF) |
| SRAM clock advance | at least 30 ps at FF (own) | 37.8 ps | tree frozen | tree frozen | 45.6 ps |
| IR drop | 2.5% per rail (4 mW per macro; C0 4.67 mW) | 1.62% VDD (11.3 mV), 1.79% VSS (12.6 mV); own 1.83% and 2.07% | 1.62% VDD, 1.79% VSS | 1.62% VDD, 1.79% VSS | 2.35% on the worse rail (16.4 mV) at 4.67 mW per macro; own 1.60% VDD, 2.37% VSS |
| Global-route overflow | none (own) | 26 tracks after repair (open); detailed routing clean | ECO routes its nets only | ECO routes its nets only | 0 tracks (layout run 47); detailed routing clean |
| DRC | clean | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 |
| LVS | clean | 0 shorts, 0 of 93,308 nets open | 0 shorts, 0 of 93,348 nets open | 0 shorts, 0 of 93,405 nets open | passed |
| Equivalence | proved | netlist and RTL equivalent (sign-off `equiv`, `rtl`) | the same, and `make equiv-b0` | netlist and patched RTL equivalent (sign-off `equiv`, `rtl`) | netlist and patched RTL equivalent (sign-off `equiv`, `rtl`, and `make equiv-c0`) |
| Instances touched by B0 | at most 3% (about 2,700) | | 95 (40 added, 55 resized, 0 moved), 0.10% | |  |
| Frozen | B0: logic, ports, pins, pin order, outline, clock tree; B1: cells and fill too | | 0 changes | 0 changes to cells, fill, ports, pins, pin order, outline, clock tree, V0, V7, M8, V8, M9; 110 nets rerouted | 0 changes to ports, pins, pin order and outline against A0 |
| Spare cells | about 1% of cell area, every site within 30 um (own) | 80 groups, 0.99%, farthest site 16.6 um | same | 62 cells of 20 groups used | 80 groups, 0.93%, farthest site 16.6 um |
| Hold-buffer area | under 7% of cell area (own) | 3.34% (4,931 buffers) | 3.34% (none added) | no cell added | 2.29% (3,452 buffers) |
| SLVT share | at most 32% of cells (own) | 6.74% of 90,533 cells | 6.79% of 90,573 cells | same cells as B0 | 14.39% of 98,183 cells |
| Lookup rate | 2 per cycle to different banks | 2.000 | same RTL | 2.000 | 2.000 |
| Hit latency | at most 7 cycles | 6 | same RTL | 6 | 6 |
| Idle full sweep | at most 600 cycles | 520 | same RTL | 520 | 520 |
| Cells | 114,000 locked | 56,729 synthesized, 90,533 after layout | 90,573 after the ECO | 55,608 synthesized from the patched RTL, 90,573 (no cell added, removed, moved or resized) after the ECO | 57,334 synthesized from the patched RTL, 98,183 after layout |
| Outline | 211.464 x 317.25 um (67,080 to 67,095 um2) | 67,087 um2 | frozen | frozen | 67,087 um2 (211.464 x 317.25 um) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.6% branches; 27 of 30, 20 of 20 | same | 100% lines, 99.6% branches; 27 of 30, 20 of 20 (patched RTL and bench) | 100% lines, 99.2% branches; 27 of 30, 20 of 20 |
| Power | | 193.1 mW at TT on the workload (estimate: typical-only SRAM view) | 193.1 mW | 193.1 mW | 224.8 mW at TT on the workload at 714 ps (estimate) |

## Status

- Closed: RTL, testbench, coverage, mutants, models and the epoch proof;
  the power grid; spare cells in the A0 base with their census and clock
  checks; A0, B0, B1 and C0 through one whole `make signoff` from a clean
  checkout with release runs (release 1.2, as A0, B0 and B1 in release
  1.1); the B0 ECO with its own checks;
  the B1 patch, bench, ECO and its frozen check; the revision table of
  period, hold uncertainty and transition, read by every mode file, the
  bench and workload rules and the view rules (A0's and B0's written SDC
  equal release 1.1's); the hand-off views of all revisions, aligned with
  the block's own timing and compared with it at ideal port transitions and
  at 40 ps (all four on the release build), with the
  pin check of their abstracts; B1's `cells_added` of 3 traced to three
  TIEHI spare cells that hung on no net in B0.
- C0: SIGNOFF PASS at 714 ps in its release run 25, with the figures of
  its recorded sign-off run 21 (+0.7 ps setup at
  SS, +7.0 ps hold at FF, port skew 26.8 ps, drop 2.35%, transition, clock
  slew, drc, lvs, the frozen drop-in claim against A0, equivalence, bench,
  gate simulation, coverage and mutants), and every own check passed on
  the same layout (`make c0-own-checks`, `make equiv-c0`). In run 20 the
  command queue's registers were 44.4 ps late, where the later layout
  stages had split slow clock nets above the queue's gates; C0's ECO stage
  now grows the clock drivers of late port register branches on the
  extracted wires. The tree's latency fell from 503 to 575 ps (A0's tree at 714
  ps, layout run 43) to 279 to 379 ps at SS. Record: Revision C0: the 1.4
  GHz speed grade.
- Open, in `signoff/pending`:
  - Global-route overflow of A0: 26 tracks at the top channel mouths (11 on
    layout run 37, 30 on run 31) after three attempts. Detailed routing
    starts with that overflow and ends clean. C0 routes every net again
    after the repair at global route and has none (run 47).
- Weaknesses, not failing a check:
  - C0's setup margin is thin: +0.7 ps at SS on the command inputs into
    the queue, whose capture the port-skew correction brought earlier.
  - Mutants 1, 19 and 30 survive in A0, B1 and C0 (1 and 30 equivalent, 19
    equivalent under the 16 ns reset minimum); no mutant of the draw fell in
    B1's new logic, so nine deliberate faults built outside the tree stand
    as its only fault evidence (each caught).
  - B1's bench accepts either answer where the exact end of a sweep is not
    known from the ports (a sweep under random traffic), and counts such
    lookups as undecided; each B1 phase fails if any is left.
  - Sign-off's drc deck runs on 141 of the die's 704 windows in each run.
    Four further draws on A0's release layout judged 333 distinct windows in
    all with the release run's, with no marker in a judged rule; 65 windows
    that are mostly standard cells were never drawn. Four further draws on
    C0's final layout after the port-skew correction (the layout of
    sign-off run 21, whose DEF the release build gave again) found no
    marker in a judged rule either, as four on the layout before it had
    (record: DRC on further window draws); their windows were not placed
    on the die.
  - The own drop analysis does not model clock gating, so for A0 it reads
    above sign-off (1.83% and 2.07% against 1.62% and 1.79%); for C0 it read
    below sign-off at the worst node of run 46 (2.43% against 2.504% on VSS).
  - The SRAM views are typical only, so the views' arcs through the SRAMs
    are estimates (Integration Notes, section Estimates in the views). The
    views' setup and hold arcs are moved onto the block's own timing at
    ideal transitions; away from 0 and 40 ps the writer's table shape is
    assumed.
  - C0's class report and budget rest on the flow's timing. Its e2 to e3
    slot-copy class met by 4.5 ps in the flow on run 47, the smallest
    margin of any class.
  - The B1 ECO's plan finds the nets it reads by the cells around named
    registers and stops if they differ; it fits B0 as built from this
    commit, not an arbitrary B0.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench and coverage checks and its mutant
check, the four-state reset bench, synthesis, the layout flow at full size
through detailed routing, early sign-off on the placed design, the
equivalence proof of the routed netlist, and the own checks: the flow's
slack, DRC and global-route overflow, the floorplan and scan targets, the scan shift
simulation, the layout measurements and the power-grid check, each of them
also on its bad input. It then does the same for C0 (`make ci-c0`): bench
and coverage at 0.714 ns, C0's synthesis and layout through detailed
routing and its ECO stage, early sign-off, equivalence against the patched
RTL and C0's own checks on the ECO's database. A check whose miss is listed
in `signoff/pending` reports it as open; any other miss fails.

CI does not build B0, B1 or any GDS: `make signoff` covers them.

Other targets: `make gds` (layout to GDS), `make signoff` (the layouts
of A0, B0, B1 and C0 to GDS, A0's line beside C0's, then the four whole
sign-off runs one after another, with the own checks, proofs and hand-off
views of all four beside them), `make b0` and `make
b1` (the ECOs), `make b1-src`, `make b1-synth`, `make b1-bench` and `make
b1-mutants` (B1's patched copy, its synthesis, bench and mutants), `make
c0-src`, `make c0-synth`, `make c0-route`, `make c0-eco`, `make
signoff-c0`, `make c0-own-checks`, `make equiv-c0` and `make c0-classes
CLASS_STAGE=STAGE` (C0's copy, synthesis, layout, ECO stage, sign-off,
checks, proof and path classes), `make handoff`, `make handoff-b0`, `make
handoff-b1` and `make handoff-c0` (views), `make drc-draws` (the drc check
alone on A0 and C0 with four further window draws), `make sim` (the bench
runs in the simulator), `make model` (protocol models, outside CI), `make
formal` (the epoch proof).

A release is `make signoff SIGNOFF_ARGS=--release` on a clean checkout,
whose sign-off runs are release runs, once each revision's figures stand in
`runs/signoff.csv` from a run with `--record` on the same layout (a whole
`make signoff SIGNOFF_ARGS=--record`, or `make signoff-c0
SIGNOFF_ARGS=--record` for one revision), and `make drc-draws` on the final
layouts.

The project needs the installed `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, SymbiYosys with Z3, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is where every result goes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/`, `model/` | testbenches, the reference model, SRAM and clock-gate models for simulation, Murphi models |
| `constraints/` | the revision table, and the constraints of the `func` and `scan_shift` modes of each revision |
| `c0/` | C0's design description (its RTL is the committed RTL with B1's patches) |
| `flow/` | the layout flow's stages, floorplan and pin scripts, committed pin order, measurements |
| `eco/` | the ECO scripts (B0's also serves C0's ECO stage), and B1's patches with its design description |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, power sources, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures |
| `tests/` | formal proof, bad inputs for the own checks, model breaks |
