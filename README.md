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

<img src="runs/almandine_iotlb_grid.png" width="240" alt="A0: final layout with the M8 and M9 power grid (layout run 51)"> <img src="runs/almandine_iotlb_c0_placement.png" width="240" alt="C0: placed layout of run 52, the same four bank columns and band at 714 ps">

**Release 1.4** is the latest release: commit 7508ab0, with SIGNOFF PASS
for A0, B0, B1 and C0 in release runs 35 to 38 of one `make signoff
SIGNOFF_ARGS=--release` on a clean checkout (release 1.3 is commit
85ee13b, release 1.2 49e2534, release 1.1 ecda6ee, release 1.0 f41c54a).
It changes documents only: the README and the Design Specification state
the lost record's bound where they state the fill-drop rule. Its layouts
are release 1.3's, rebuilt byte for byte (layout runs 55 and 56), and its
runs gave release 1.3's figures (record: Release 1.4: the lost record's
bound in the documents).

Release 1.3 carries the repair of the fill-drop rule. A lost descriptor is
now kept in a four-entry lost record with one entry per domain, so while at
most four domains lose descriptors, no domain's fills are dropped because
another domain invalidates (Interface Specification, section Lost Record).
The RTL of every revision changed, so A0 and C0 were laid out again (layout
runs 51 and 52, rebuilt byte for byte by the release as runs 53 and 54) and
B0 and B1 are the ECOs on the new A0. Every ECO script of the earlier
layouts is still part of the build (C0's ECO stage changes nothing on run
52). Sign-off runs 26 (A0), 27 (B0), 30 (B1) and 29 (C0) on the working
build recorded the figures with `--record` (`runs/signoff.csv`), and the
release runs matched them. Run record of the repair: Fill drop: the lost
record and the new layouts (in `runs/`).

## RTL freeze

The RTL was frozen at commit 7840638 (`SWEEP_SLOTS = 8`) and changed once
since, at 6f586f5, by the lost record of the fill-drop rule. The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), and the layout
flow holds the core width, so the outline stays fixed as the cell area
grows; A0 is 67.0% utilized with the SRAMs at the floorplan stage, and the
locked limits hold the die area. B0 changes no RTL and no test, so it is a
timing change made by the scripted ECO (`make b0`) on a copy of the routed
A0. B1's RTL, reference model and bench changes are patches in `eco/b1/`
that make applies to a copy (`make b1-src`), and the committed RTL and
bench stay as they are. C0 carries B1's function.

## Targets and results

A0 is sign-off run 26 on layout run 51, B0 sign-off run 27 on the B0 ECO of
it, B1 sign-off run 30 on the B1 ECO of B0, and C0 sign-off run 29 on
layout run 52 with C0's ECO stage, all with `--record` on the working
build, one at a time, from commit 8ead142 (run 26) to 3a4f1fb (runs 29 and
30); every own check passed on the same layouts (A0's overflow open).
Release runs 31 to 34 (commit 85ee13b) and 35 to 38 (commit 7508ab0) judged
the same layouts, rebuilt byte for byte, and gave the same figures
(sign-off's record check against runs 26, 27, 30 and 29). Runs 26 and 27
ran the bench before its lost-record case was added (commit ba05994); with
it, release runs 31 and 32, and 35 and 36, caught 28 of 30 and 20 of 20
mutants. "Flow" marks the layout flow's or an ECO's own figure, "own" the
project's own checks on the same layout.

| Target | Specification | A0 (sign-off run 26) | B0 (sign-off run 27) | B1 (sign-off run 30) | C0 (sign-off run 29) |
|---|---|---|---|---|---|
| Core clock | A0, B0, B1 833 ps (1.2 GHz), C0 714 ps (1.4 GHz), setup at SS | +12.2 ps (`cmd_valid` into a command-queue clock gate); flow +7.2 ps | +11.3 ps; flow +7.2 ps | +12.1 ps; flow +7.2 ps | 714 ps: +11.4 ps (`cmd_data[27]` into the command queue); flow +10.0 ps |
| Hold | A0 5 ps, B0, B1 and C0 10 ps uncertainty | +12.6 ps at FF | +7.6 ps at FF | +7.6 ps at FF | +6.7 ps at FF |
| Max transition | A0 120 ps, B0, B1 and C0 90 ps | 114.6 ps at SS | 84.2 ps at SS | 87.2 ps at SS | 82.1 ps at SS |
| Clock-path slew | 90 ps (SDC) | own: 79.7 ps at SS, 42.3 ps at FF | own: 79.7 ps at SS, 42.3 ps at FF | same tree as B0 | own: 65.9 ps at SS, 57.6 ps at FF |
| Clock slew at the registers | 60 ps at TT | 36.3 ps | 36.3 ps | 36.3 ps | 31.0 ps |
| Port skew | 5% of the period (41.65 ps; C0 35.7 ps) | 28.4 ps (SS), 18.4 ps (TT), 14.6 ps (FF) | 28.4 ps (SS) | 28.5 ps (SS) | 27.1 ps (SS), 22.0 ps (TT), 19.2 ps (FF) |
| SRAM clock advance | at least 30 ps at FF (own) | 37.1 ps | tree frozen | tree frozen | 32.8 ps |
| IR drop | 2.5% per rail (4 mW per macro; C0 4.67 mW) | 1.49% VDD (10.4 mV), 1.83% VSS (12.8 mV); own 1.94% and 2.06% | 1.49% VDD, 1.83% VSS | 1.49% VDD, 1.83% VSS | 2.04% VDD (14.3 mV), 2.47% VSS (17.3 mV) at 4.67 mW per macro; own 2.07% and 2.36% |
| Global-route overflow | none (own) | 18 tracks after repair (open); detailed routing clean | ECO routes its nets only | ECO routes its nets only | 2 tracks after repair (open, under C0's ceiling of 26); detailed routing clean |
| DRC | clean | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 |
| LVS | clean | 0 shorts, 0 of 100,681 nets open | 0 shorts, 0 of 100,712 nets open | 0 shorts, 0 of 100,762 nets open | 0 shorts, 0 of 106,466 nets open |
| Equivalence | proved | netlist and RTL equivalent (sign-off `equiv`, `rtl`) | the same, and `make equiv-b0` | netlist and patched RTL equivalent (sign-off `equiv`, `rtl`) | netlist and patched RTL equivalent (sign-off `equiv`, `rtl`, and `make equiv-c0`) |
| Instances touched by B0 | at most 3% (about 2,900) | | 83 (31 added, 52 resized, 0 moved), 0.08% | |  |
| Frozen | B0: logic, ports, pins, pin order, outline, clock tree; B1: cells and fill too | | 0 changes | 0 changes to cells, fill, ports, pins, pin order, outline, clock tree, V0, V7, M8, V8, M9; 96 nets rerouted | 0 changes to ports, pins, pin order and outline against A0 |
| Spare cells | about 1% of cell area, every site within 30 um (own) | 80 groups, 0.92%, farthest site 16.6 um | same | 55 cells of 15 groups used | 80 groups, 0.89%, farthest site 16.6 um |
| Hold-buffer area | under 7% of cell area (own) | 3.18% (4,919 buffers) | 3.18% (none added) | no cell added | 1.87% (2,995 buffers) |
| SLVT share | at most 32% of cells (own) | 10.06% of 97,909 cells | 10.09% of 97,940 cells | same cells as B0 | 16.47% of 103,703 cells |
| Lookup rate | 2 per cycle to different banks | 2.000 | same RTL | 2.000 | 2.000 |
| Hit latency | at most 7 cycles | 6 | same RTL | 6 | 6 |
| Idle full sweep | at most 600 cycles | 520 | same RTL | 520 | 520 |
| Cells | 114,000 locked | 61,833 synthesized, 97,909 after layout | 97,940 after the ECO | 62,170 synthesized from the patched RTL, 97,940 (no cell added, removed, moved or resized) after the ECO | 60,089 synthesized from the patched RTL, 103,703 after layout |
| Outline | 211.464 x 317.25 um (67,080 to 67,095 um2) | 67,087 um2 | frozen | frozen | 67,087 um2 (211.464 x 317.25 um) |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 99.7% lines, 99.3% branches; 27 of 30, 19 of 20 (28 of 30, 20 of 20 in release run 31, with the bench of ba05994) | same as A0 (28 of 30, 20 of 20 in release run 32) | 99.7% lines, 99.3% branches; 28 of 30, 20 of 20 (patched RTL and bench) | 99.7% lines, 98.9% branches; 28 of 30, 20 of 20 |
| Power | | 194.7 mW at TT on the workload (estimate: typical-only SRAM view) | 194.7 mW | 194.7 mW | 227.8 mW at TT on the workload at 714 ps (estimate) |

## Status

- Closed: the fill-drop repair (lost record) in the RTL, the reference
  model, the bench (`fill_domains` inside both `fills` runs and at two
  slots, and the lost-record case of `test_fills`), the fill-port proof and
  the Murphi models, and both specifications; A0, B0, B1 and C0 laid out
  again or rebuilt by their ECOs on the new RTL and signed off in recorded
  runs 26, 27, 30 and 29; the own checks of all four on the same layouts;
  `make equiv-b0` and `make equiv-c0` (EQUIVALENT); the B0 and B1 ECO stamps with the revision table;
  the flow check of the scan-shift slack of every revision; the four-state
  reset bench on B1's patched RTL in CI and `make signoff`; the power grid;
  spare cells with their census and clock checks; the B1 patch, bench, ECO
  and its frozen check; the revision table of period, hold uncertainty and
  transition, read by every mode file, the bench and workload rules and
  the view rules.
- Release 1.4 (`make signoff SIGNOFF_ARGS=--release` on a clean clone of
  7508ab0): SIGNOFF PASS for A0, B0, B1 and C0 in release runs 35 to 38
  (release 1.3, 85ee13b: release runs 31 to 34);
  the own checks, `make equiv-b0` and `make equiv-c0`, the two-slot bench,
  the reset bench on the patched RTL, and the hand-off views of all four
  (views check at every corner at 0 and 40 ps of port transition, pin
  check of every abstract) passed in the same build.
- Four further drc draws on each of A0's, B0's, B1's and C0's final
  layouts found no marker in a judged rule (record: DRC on further window
  draws).
- Open, in `signoff/pending`:
  - Global-route overflow of A0: 18 tracks at the top channel mouths on
    layout run 51 (26 on run 48, 11 on run 37, 30 on run 31) after three
    attempts. Detailed routing starts with that overflow and ends clean. C0
    has 2 tracks (run 52), under the 26 that its own check lets stay open.
- Weaknesses, not failing a check:
  - C0's static drop on VSS is 2.47% against the 2.5% limit (sign-off run
    29, at a clock leaf buffer at the die's top edge), and A0's
    worst SRAM crossing reads 89.95 ps against 90 ps (own measure).
  - The clear of a lost-record entry or of the floor 2^31 activations
    after its epoch is reached by no simulation and checked by no model
    (lines 263 and 264 of `rtl/sweep_ctrl.sv` stay uncovered), and no proof
    covers the record's own update. The record is checked by the bench
    through the reference model and by the fill-port proof at its ports.
  - A fill may be dropped for an activation that it does not match in
    two bounded cases (Design Specification, section Epoch and Fill Drop):
    a merged entry may drop its own domain's fills outside the merged
    descriptors, and the floor drops every domain's older fills once five
    domains have lost descriptors since the fill's miss.
  - Mutants 1 and 19 survive (1 equivalent, 19 equivalent under the 16 ns
    reset minimum). Sign-off runs 26 and 27 also drew two record mutants
    (a DID compare bit of the merge, and the floor set on a merge into a
    full record) that the bench then missed; the lost-record case of
    `test_fills` catches both, at 8 and 2 slots.
  - B1's bench accepts either answer where the exact end of a sweep is not
    known from the ports (a sweep under random traffic), and counts such
    lookups as undecided; each B1 phase fails if any is left.
  - Sign-off's drc deck runs on 141 of the die's 704 windows in each run.
    Four further draws on each final layout of A0, B0, B1 and C0 found no
    marker in a judged rule, but their windows were not placed on the die,
    so their coverage is not known.
  - The own drop analysis does not model clock gating, so for A0 it reads
    above sign-off (1.94% and 2.06% against 1.49% and 1.83%).
  - The SRAM views are typical only, so timing and power through the SRAMs
    are estimates (Integration Notes, section Estimates in the views).
  - The B1 ECO's plan finds the ring-side nets it reads by their function
    over the cones of named registers, and stops if it cannot; it was run
    on the B0 of layout run 51 and on one earlier B0 only.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench and coverage checks and its mutant
check, the bench with two sweep slots (`make sim-slots2`), the four-state
reset bench on the committed RTL, synthesis, the layout flow at full size
through detailed routing, early sign-off on the placed design, the
equivalence proof of the routed netlist, and the own checks: the flow's
setup and hold slack in the function and scan-shift modes, DRC and
global-route overflow, the floorplan and scan targets, the scan shift
simulation, the layout measurements and the power-grid check, each of them
also on its bad input. It then does the same for C0 (`make ci-c0`): bench
and coverage at 0.714 ns, the four-state reset bench on the patched RTL
(`make b1-sim-reset`), C0's synthesis and layout through detailed routing
and its ECO stage, early sign-off, equivalence against the patched RTL and
C0's own checks on the ECO's database. A check whose miss is listed
in `signoff/pending` reports it as open; any other miss fails.

CI does not build B0, B1 or any GDS: `make signoff` covers them.

Other targets: `make gds` (layout to GDS), `make signoff` (the layouts
of A0, B0, B1 and C0 to GDS, A0's line beside C0's, then the four whole
sign-off runs one after another, with the own checks, proofs and hand-off
views of all four, the two-slot bench and the reset bench on the patched
RTL beside them), `make b0` and `make
b1` (the ECOs), `make b1-src`, `make b1-synth`, `make b1-bench` and `make
b1-mutants` and `make b1-sim-reset` (B1's patched copy, its synthesis,
bench, mutants and reset bench), `make
c0-src`, `make c0-synth`, `make c0-route`, `make c0-eco`, `make
signoff-c0`, `make c0-own-checks`, `make equiv-c0` and `make c0-classes
CLASS_STAGE=STAGE` (C0's copy, synthesis, layout, ECO stage, sign-off,
checks, proof and path classes), `make handoff`, `make handoff-b0`, `make
handoff-b1` and `make handoff-c0` (views), `make drc-draws` (the drc check
alone on A0 and C0 with four further window draws), `make sim` (the bench
runs in the simulator), `make sim-slots2` (the fill tests with two sweep
slots), `make model` (protocol models, outside CI), `make
formal` (the fill-port proof).

A release is `make signoff SIGNOFF_ARGS=--release` on a clean checkout,
whose sign-off runs are release runs, once each revision's figures stand in
`runs/signoff.csv` from a run with `--record` on the same layout (a whole
`make signoff SIGNOFF_ARGS=--record`, or `make signoff-c0
SIGNOFF_ARGS=--record` for one revision), and `make drc-draws` on the final
layouts.

The project needs the installed `signoff` command, which is the project's
sign-off, OpenROAD, KLayout, Verilator, Yosys, SymbiYosys with Z3 and Yices,
Rumur for the protocol models, and the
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
