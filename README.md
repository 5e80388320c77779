# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
(`almandine_iotlb`, no hierarchy) in ASAP7 at 1.2 GHz.

<img src="runs/almandine_iotlb_grid.png" width="240" alt="Final layout with the M8 and M9 power grid (layout run 40)"> <img src="runs/almandine_iotlb_placement.png" width="240" alt="Placed layout of run 40: four bank columns of SRAM stacks, the band across the middle">

**Release 1.1.** A0 now carries 80 spare-cell groups, and revision B1 is
made from B0's routed layout by metal only: CONTROL bit 1 (`sweep_miss`)
turns HIT, WALK_S1 and WALK_S2 into MISS while a sweep slot is active
(Interface Specification, section Sweep Miss). The release is commit
ecda6ee: `make signoff SIGNOFF_ARGS=--release` on a clean checkout of it
built A0 (layout run 42), B0 (the B0 ECO on it) and B1 (the B1 ECO on B0) to
GDS, and ran each revision's whole sign-off as a release run, which also
judges the figures against those recorded in `runs/signoff.csv`. It gave
**SIGNOFF PASS for A0** (`almandine_iotlb`, sign-off run 15), **SIGNOFF PASS
for B0** (`almandine_iotlb_b0`, sign-off run 16) and **SIGNOFF PASS for B1**
(`almandine_iotlb_b1`, sign-off run 17), each with `--release` and nothing
open, and the own checks passed with the items below listed as open. The
figures in `runs/signoff.csv` were recorded by sign-off runs 10, 11 and 12
(`make signoff SIGNOFF_ARGS=--record` on a clean checkout of 4de8929), whose
layout has the same DEF as layout run 42; runs 15 to 17 matched every one of
them and gave the same slack, slew, drop and power. Run records: Spare cells
and revision B1, and Release 1.1: timing views with the block's derates, and
the release runs (in `runs/`). Release 1.0 is commit f41c54a (sign-off runs
06 to 09).

## RTL freeze

The RTL is frozen at commit 7840638 (`SWEEP_SLOTS = 8`). The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), 65.9% utilized with the
SRAMs at the floorplan stage; the locked limits hold the die area. B0 changes
no RTL and no test, so it is a timing change made by the scripted ECO (`make
b0`) on a copy of the routed A0. B1's RTL, reference model and bench changes
are patches in `eco/b1/` that make applies to a copy (`make b1-src`); the
frozen RTL and bench stay as they are.

## Targets and results

A0 is sign-off run 15 on layout run 42, B0 sign-off run 16 on the B0 ECO of
it, and B1 sign-off run 17 on the B1 ECO of B0, all release runs from one
`make signoff` on a clean checkout of commit ecda6ee. Sign-off runs 10, 11
and 12 (commit 4de8929, layout run 40, the same DEF) gave the same figures.
"Flow" marks the layout flow's or an ECO's own figure, "own" the project's
own checks in the same run.

| Target | Specification | A0 (sign-off run 15) | B0 (sign-off run 16) | B1 (sign-off run 17) |
|---|---|---|---|---|
| Core clock | 833 ps (1.2 GHz), setup at SS | +10.8 ps (`cmd_data[20]` into the command queue); flow +9.9 ps | +10.4 ps; flow +9.9 ps | +10.0 ps; flow +9.9 ps |
| Hold | A0 5 ps, B0 and B1 10 ps uncertainty | +12.3 ps at FF | +7.3 ps at FF | +7.3 ps at FF |
| Max transition | A0 120 ps, B0 and B1 90 ps | 113.9 ps at SS | 87.1 ps at SS | 87.2 ps at SS |
| Clock-path slew | 90 ps (SDC) | own: 73.6 ps at SS, 40.9 ps at FF | own: 73.6 ps at SS, 41.0 ps at FF | own: 73.7 ps at SS, 41.0 ps at FF |
| Clock slew at the registers | 60 ps at TT | 31.4 ps | 31.4 ps | 31.4 ps |
| Port skew | 5% of the period (41.65 ps) | 21.0 ps (SS) | 21.0 ps (SS) | 20.9 ps (SS) |
| SRAM clock advance | at least 30 ps at FF (own) | 37.8 ps | tree frozen | tree frozen |
| IR drop | 2.5% per rail | 1.62% VDD (11.3 mV), 1.79% VSS (12.6 mV); own 1.83% and 2.07% | 1.62% VDD, 1.79% VSS | 1.62% VDD, 1.79% VSS |
| Global-route overflow | none (own) | 26 tracks after repair (open); detailed routing clean | ECO routes its nets only | ECO routes its nets only |
| DRC | clean | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 |
| LVS | clean | 0 shorts, 0 of 93,308 nets open | 0 shorts, 0 of 93,348 nets open | 0 shorts, 0 of 93,405 nets open |
| Equivalence | proved | netlist and RTL equivalent (sign-off `equiv`, `rtl`) | the same, and `make equiv-b0` | netlist and patched RTL equivalent (sign-off `equiv`, `rtl`) |
| Instances touched by B0 | at most 3% (about 2,700) | | 95 (40 added, 55 resized, 0 moved), 0.10% | |
| Frozen | B0: logic, ports, pins, pin order, outline, clock tree; B1: cells and fill too | | 0 changes | 0 changes to cells, fill, ports, pins, pin order, outline, clock tree, V0, V7, M8, V8, M9; 110 nets rerouted |
| Spare cells | about 1% of cell area, every site within 30 um (own) | 80 groups, 0.99%, farthest site 16.6 um | same | 62 cells of 20 groups used |
| Hold-buffer area | under 7% of cell area (own) | 3.34% (4,931 buffers) | 3.34% (none added) | no cell added |
| SLVT share | at most 32% of cells (own) | 6.74% of 90,533 cells | 6.79% of 90,573 cells | same cells as B0 |
| Lookup rate | 2 per cycle to different banks | 2.000 | same RTL | 2.000 |
| Hit latency | at most 7 cycles | 6 | same RTL | 6 |
| Idle full sweep | at most 600 cycles | 520 | same RTL | 520 |
| Cells | 114,000 locked | 56,729 synthesized, 90,533 after layout | 90,573 after the ECO | 55,608 synthesized from the patched RTL, 90,573 (no cell added, removed, moved or resized) after the ECO |
| Outline | 211.464 x 317.25 um (67,080 to 67,095 um2) | 67,087 um2 | frozen | frozen |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.6% branches; 27 of 30, 20 of 20 | same | 100% lines, 99.6% branches; 27 of 30, 20 of 20 (patched RTL and bench) |
| Power | | 193.1 mW at TT on the workload (estimate: typical-only SRAM view) | 193.1 mW | 193.1 mW |

## Status

- Closed: RTL, testbench, coverage, mutants, models and the epoch proof;
  the power grid; spare cells in the A0 base with their census and clock
  checks; A0, B0 and B1 through one whole `make signoff` from a clean
  checkout with release runs, all three SIGNOFF PASS; the B0 ECO with its
  own checks; the B1 patch, bench, ECO and its frozen check; the hand-off
  views of all three revisions (`make handoff`, `make handoff-b0`, `make
  handoff-b1`), the pin check of their abstracts, and the views' derates,
  compared with the block's own timing at each corner (clock-to-output
  arcs within 1.6 ps, clock-tree arcs within 0.01 ps).
- Open, in `signoff/pending`:
  - Global-route overflow: 26 tracks at the top channel mouths (11 on
    layout run 37, 30 on run 31) after three attempts. Detailed routing
    starts with that overflow and ends clean.
  - Timing views, hold arcs (`view_hold_arcs`): on layout run 40's A0, 50 of
    1,032 hold arcs are below the block's own hold requirement by up to
    13.1 ps at SS (38 by up to 8.0 ps at TT, 24 by up to 6.2 ps at FF), all
    on `lk0_req_iova`, `lk1_req_iova` and `wf_iova` bits, whose earliest
    paths run through a full adder's CON to SN arc that the router's model
    writer does not follow. The Integration Notes give the margin to add.
  - Timing views, setup arcs (`view_setup_arcs`): three `ring_in_data`
    setup arcs 4.0 to 4.5 ps pessimistic at SS, over the 3 ps tolerance.
- Weaknesses, not failing a check:
  - Mutants 1, 19 and 30 survive in A0 and B1 (1 and 30 equivalent, 19
    equivalent under the 16 ns reset minimum); no mutant of the draw fell in
    B1's new logic, so nine deliberate faults built outside the tree stand
    as its only fault evidence (each caught).
  - B1's bench accepts either answer where the exact end of a sweep is not
    known from the ports (a sweep under random traffic), and counts such
    lookups as undecided; each B1 phase fails if any is left.
  - Sign-off's drc deck ran on 141 of the die's 704 windows.
  - The own drop analysis does not model clock gating, so it reads above
    sign-off (1.83% and 2.07% against 1.62% and 1.79%).
  - The SRAM views are typical only, so the views' arcs through the SRAMs
    are estimates (Integration Notes, section Estimates in the views). The
    views' clock-to-output and clock-tree arcs now carry the block's
    derates and are compared with the block's own timing (`make
    check-views`, run by each `make handoff`); with `view_hold_arcs`
    listed, a hold difference of any size shows as open, not failed, so
    each check file must be read for its figures.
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
also on its bad input. A check whose miss is listed in `signoff/pending`
reports it as open; any other miss fails.

CI does not build B1: the B0 and B1 ECOs with B1's frozen and equivalence
checks would add about 25 minutes to a run of about 25, past the 30-minute
aim, so `make signoff` covers B1.

Other targets: `make gds` (layout to GDS), `make signoff` (A0's whole
sign-off run, the own checks, the B0 and B1 ECOs with their sign-off runs
and checks, and the hand-off views of all three), `make b0` and `make b1`
(the ECOs), `make b1-src`, `make b1-synth`, `make b1-bench` and `make
b1-mutants` (B1's patched copy, its synthesis, bench and mutants), `make
handoff`, `make handoff-b0` and `make handoff-b1` (views), `make sim` (the
bench runs in the simulator), `make model` (protocol models, outside CI),
`make formal` (the epoch proof).

A release is `make signoff SIGNOFF_ARGS=--record` on a clean checkout, the
figures it writes to `runs/signoff.csv` committed, then the release runs:
`signoff run signoff/almandine_iotlb.toml --release`, `signoff run
signoff/almandine_iotlb_b0.toml -D b0=build/b0 --release` and `signoff run
signoff/almandine_iotlb_b1.toml -D b1=build/b1 --release` on the same
build, or, where no layout input changed since the recorded run, `make
signoff SIGNOFF_ARGS=--release` on a clean checkout, whose sign-off runs are
release runs (release 1.1).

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
| `constraints/` | the constraints of the `func` and `scan_shift` modes |
| `flow/` | the layout flow's stages, floorplan and pin scripts, committed pin order, measurements |
| `eco/` | the B0 and B1 ECO scripts, and B1's patches with its design description |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, power sources, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures |
| `tests/` | formal proof, bad inputs for the own checks, model breaks |
