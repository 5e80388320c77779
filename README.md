# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
(`almandine_iotlb`, no hierarchy) in ASAP7 at 1.2 GHz.

<img src="runs/almandine_iotlb_grid.png" width="240" alt="Final layout with the M8 and M9 power grid (layout run 31)"> <img src="runs/almandine_iotlb_placement.png" width="240" alt="Placed layout: four bank columns of SRAM stacks, the band across the middle">

**Release 1.0.** `make signoff` on a clean checkout of commit 6446e07 built
A0 (layout run 31) and B0 (the ECO on it) to GDS, and sign-off gave
**SIGNOFF PASS for A0** (`almandine_iotlb`, sign-off run 06) and **SIGNOFF
PASS for B0** (`almandine_iotlb_b0`, sign-off run 07); the own checks passed
with the items below listed as open, and the hand-off views of both
revisions were written. The release runs on the same build (`signoff run
... --release`, sign-off runs 08 and 09) gave SIGNOFF PASS for both.
The figures below come from those runs (run record Release 1.0, in `runs/`).
Release 1.0 is commit f41c54a. At the release two project targets stayed
open in `signoff/pending`: global-route overflow and the flow's own drop
analysis (sign-off's drop check, the hard limit, passed). Later commits
change no design, flow stage or constraint: the own drop analysis now takes
the cells' activity from the workload run and reads 1.70% and 2.00% on the
release layout, and an own check reads the overflow. Only the global-route
overflow stays open; sign-off's verdicts do not cover it.

## RTL freeze

The RTL is frozen at commit 7840638 (`SWEEP_SLOTS = 8`). The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), 65.9% utilized with the
SRAMs at the floorplan stage; the locked limits hold the die area. B0 changes
no RTL and no test, so `eco/` holds no patch: the B0 change is a timing
change made by the scripted ECO (`make b0`) on a copy of the routed A0.

## Targets and results

A0 is sign-off run 06 on layout run 31 and B0 sign-off run 07 on the ECO of
layout run 31, both from `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit 6446e07 (layout run 31 has the same DEF as layout run 30,
commit d238ed0). "Flow" marks the layout flow's or the ECO's own figure,
"own" the project's own checks in the same run.

| Target | Specification | A0 (sign-off run 06) | B0 (sign-off run 07) |
|---|---|---|---|
| Core clock | 833 ps (1.2 GHz), setup at SS | +13.2 ps (`cmd_data[57]` into the command queue); flow +10.5 ps | +13.4 ps; flow +10.6 ps |
| Hold | A0 5 ps, B0 10 ps uncertainty | +15.8 ps at FF | +10.8 ps at FF |
| Max transition | A0 120 ps, B0 90 ps | 107.2 ps at SS | 86.4 ps at SS |
| Clock-path slew | 90 ps (SDC, both) | own: 76.6 ps at SS, 41.9 ps at FF | own: 76.5 ps at SS, 41.9 ps at FF |
| Clock slew at the registers | 60 ps at TT | 29.3 ps | 29.3 ps |
| Port skew | 5% of the period (41.65 ps) | 16.4 ps (FF) | 16.4 ps (FF) |
| SRAM clock advance | at least 30 ps at FF (own) | 31.6 ps | 31.6 ps (tree frozen) |
| IR drop | 2.5% per rail | 1.36% VDD (9.5 mV), 1.86% VSS (13.0 mV); own analysis on the workload's activity: 1.70% VDD (11.9 mV), 2.00% VSS (14.0 mV), after the release | 1.36% VDD, 1.86% VSS |
| Global-route overflow | none (own) | 30 tracks after repair (open); detailed routing clean | ECO routes 171 nets, no congestion |
| DRC | clean | deck passed on 141 of 704 windows; router 0 | deck passed on 141 of 704 windows; router 0 |
| LVS | clean | 0 shorts, 0 of 97,400 nets open | 0 shorts, 0 of 97,444 nets open |
| Equivalence | proved | netlist and RTL equivalent (sign-off `equiv`, `rtl`) | the same, and `make equiv-b0` |
| Instances touched by B0 | at most 3% (about 2,700) | | 104 (44 added, 60 resized, 0 moved), 0.11% |
| Frozen in B0 | logic, ports, pins, pin order, outline, clock tree | | 0 changes |
| Hold-buffer area | under 7% of cell area (own) | 6.59% (9,660 buffers) | 6.59% (none added) |
| SLVT share | at most 32% of cells (own) | 2.53% of 93,668 cells | 2.58% of 93,712 cells |
| Lookup rate | 2 per cycle to different banks | 2.000 | same RTL |
| Hit latency | at most 7 cycles | 6 | same RTL |
| Idle full sweep | at most 600 cycles | 520 | same RTL |
| Cells | 114,000 locked | 56,729 synthesized, 93,668 after layout | 93,712 after the ECO |
| Outline | 211.464 x 317.25 um (67,080 to 67,095 um2) | 67,087 um2 | frozen |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.6% branches; 27 of 30, 20 of 20 | same |
| Power | | 193.3 mW at TT on the workload (estimate: typical-only SRAM view) | 193.3 mW |

## Status

- Closed: RTL, testbench, coverage, mutants, models and the epoch proof;
  the power grid, rebuilt to its budget (Design Specification, section Power
  grid); A0 and B0 through one whole `make signoff` from a clean checkout,
  both SIGNOFF PASS; the B0 ECO with its own checks; the hand-off views of
  both revisions (`make handoff`, `make handoff-b0`) and the pin check of
  their abstracts.
- Open, in `signoff/pending`:
  - Global-route overflow: 30 tracks at the top channel mouths after three
    attempts (grid with fewer rail stacks, a 15% reserve at which the global
    router's capacity matched the detailed router, screens under the stack
    columns). Detailed routing starts with that overflow and ends clean.
- Weaknesses, not failing a check:
  - Mutants 1, 19 and 30 survive (1 and 30 equivalent, 19 equivalent under
    the 16 ns reset minimum; run record Mutant survivors after sign-off run 03).
  - Sign-off's drc deck ran on 141 of the die's 704 windows.
  - The own drop analysis gives the nets behind the 96 clock gates the full
    clock activity (clock gating is not modelled), so it reads 2.4 mV (VDD)
    and 1.0 mV (VSS) above sign-off.
  - The timing views' clock-to-output arcs are written without the SDC's 5%
    derates (about 30 ps optimistic at SS), and the SRAM views are typical
    only (Integration Notes, section Estimates in the views).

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

Other targets: `make gds` (layout to GDS), `make signoff` (A0's whole
sign-off run, the own checks, the B0 ECO with its sign-off run and checks, and
the hand-off views of both), `make b0` (the B0 ECO), `make handoff` and `make
handoff-b0` (views), `make sim` (the bench runs in the simulator), `make
model` (protocol models, outside CI), `make formal` (the epoch proof).

A release is `make signoff SIGNOFF_ARGS=--record` on a clean checkout, the
figures it writes to `runs/signoff.csv` committed, then `signoff run
signoff/almandine_iotlb.toml --release` and `signoff run
signoff/almandine_iotlb_b0.toml -D b0=build/b0 --release` on the same build.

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
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, power sources, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, sign-off figures |
| `tests/` | formal proof, bad inputs for the own checks, model breaks |
