# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
(`almandine_iotlb`, no hierarchy) in ASAP7 at 1.2 GHz.

<img src="runs/almandine_iotlb_grid.png" width="240" alt="Final layout (layout run 26) with the M8 and M9 power grid"> <img src="runs/almandine_iotlb_placement.png" width="240" alt="Placed layout: four bank columns of SRAM stacks, the band across the middle">

The design is **not signed off**, and release 1.0 has not been made. The
current A0 layout (layout run 30, commit d238ed0) has not yet been through a
whole sign-off run; the figures below say which run made each one. B0 is
built by a scripted ECO on the routed A0 (`make b0`) and has been judged only
in part. The open items are listed under Status and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 7840638 (`SWEEP_SLOTS = 8`). The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), 65.9% utilized with the
SRAMs at the floorplan stage; the locked limits hold the die area. B0 changes
no RTL and no test, so `eco/` holds no patch.

## Targets and results

A0 figures of layout run 30 are the layout flow's own (`make gds` from commit
d238ed0, identical flow to a clean checkout) and the own checks run on it.
Sign-off's drop check (`signoff run ... --only power,ir`) judged layout run 22,
which has the same M8 and M9 grid. The B0 column is the ECO (`make b0`) on
layout run 19 with `signoff run signoff/almandine_iotlb_b0.toml --only
lock,slack,electrical,frozen,equiv` (record `runs/r07_b0_eco.rst`), and the
flow's own figures of the ECO on layout run 26. Sign-off run 04 (layout run
19, commit e2c9e6d) is the last whole sign-off run; its figures, in
`runs/signoff.csv`, describe the old grid.

| Target | Specification | A0 | B0 | Source |
|---|---|---|---|---|
| Core clock | 833 ps (1.2 GHz) | setup +10.5 ps at SS (flow); +17.4 ps in sign-off run 04 | +17.46 ps at SS in sign-off (on run 19); +9.6 ps (flow, on run 26) | layout run 30; sign-off runs 04 and B0 try |
| Hold | A0 5 ps, B0 10 ps uncertainty | +14.5 ps (flow) | +8.76 ps at FF in sign-off (on run 19); +8.8 ps (flow, on run 26) | as above |
| Max transition | A0 120 ps, B0 90 ps | met in sign-off run 04; no pin over the flow's aim (run 30) | 88.08 ps at SS in sign-off (on run 19); 38 pins left over 90 ps by the flow on run 26 (34 clock pins of that tree) | as above |
| Clock-path slew | 90 ps (SDC, both) | 76.6 ps at SS, 41.9 ps at FF | as A0 (tree frozen) | `make measure`, layout run 30 |
| SRAM clock advance | at least 30 ps at FF | 31.6 ps at FF | as A0 | `make measure`, layout run 30 |
| IR drop | 2.5% per rail | 2.22% VDD, 2.23% VSS in sign-off (layout run 22); the flow's analysis, with default activity, reads 3.70% and 3.87% on run 30 | not run | sign-off `--only power,ir`; `make power-grid` |
| Global-route overflow | none | 30 tracks after repair (open); detailed routing clean | | layout run 30 |
| Router DRC | none | 0 | 0 | layout run 30; ECO on run 19 |
| Instances touched by B0 | at most 3% (about 2,700) | | 96 (43 added, 53 resized), 0.11% (on run 19) | `runs/r07_b0_eco.rst` |
| Hold-buffer area | under 7% of cell area | 6.59% (9,660 buffers) | 6.17% (on run 19) | `make measure`; B0 record |
| SLVT share | at most 32% of cells | 2.53% of 93,668 cells | 3.28% (on run 19) | as above |
| Lookup rate | 2 per cycle to different banks | 2.000 | same RTL | bench `workload`, sign-off run 04 |
| Hit latency | at most 7 cycles | 6 | same RTL | bench `workload`, sign-off run 04 |
| Idle full sweep | at most 600 cycles | 520 | same RTL | bench `sweep`, sign-off run 04 |
| Cells | 114,000 locked (planned 56,729 synthesized) | 56,729 synthesized, 93,668 after layout | +43 | synthesis; layout run 30 |
| Outline | 1.5:1, 211.464 x 317.25 um | 211.464 x 317.25 um | frozen | `make check-targets` |
| Port skew | 5% of the period | met in sign-off run 04 | clock tree frozen | sign-off run 04 |
| Kit DRC, LVS | clean | passed in sign-off run 04 (old grid); not run on the new grid | not run | |
| Equivalence | proved | passed (run 19); CI proves each routed netlist | 11,399 registers and 249 outputs proved in sign-off (on run 19) | `make equiv`, `make equiv-b0` |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | 100% lines, 99.6% branches; 27 of 30, 20 of 20 | same RTL | sign-off run 04 |
| Power | | 191.4 mW at TT on the workload (estimate: typical-only SRAM view) | | sign-off `--only power`, layout run 22 |

## Status

- Closed: RTL, testbench, coverage, mutants, models and the epoch proof;
  the power grid, rebuilt to its budget (Design Specification, section Power
  grid), whose drop sign-off's ir check passed at 2.22% and 2.23% (layout run
  22, record `runs/r08_power_grid.rst`); clock-path slew and the SRAM advance
  at FF on the current layout; the B0 ECO and its checks; the hand-off views
  (`make handoff`, `make handoff-b0`) and the pin check of their abstract.
- Open, in `signoff/pending` or below:
  - Global-route overflow: 30 tracks at the top channel mouths after three
    attempts (grid with fewer rail stacks, a 15% reserve at which the global
    router's capacity matched the detailed router, screens under the stack
    columns). Detailed routing is clean.
  - The flow's own drop analysis reads 3.70% and 3.87% because it takes cell
    power from default activity (about 69 mW against the workload's 14.3 mW).
  - No whole sign-off run, and no `make signoff` from a clean checkout, has
    judged the current layout or B0 on it; release 1.0 is not made. The
    A0 figures of `runs/signoff.csv` describe layout run 19.
  - The reset fanout, the worst path of sign-off run 04, is a buffer tree
    from `reset_sync` and no longer the worst path in the flow's timing
    (+46 ps at SS on layout run 26); the worst paths are input-port paths
    into the lookup and fill skid buffers (+11 ps). The slack B0 has to spend
    is to be recorded from sign-off on the final layout.
  - The ECO on layout run 26 left 34 clock pins over 90 ps under B0's
    constraints (it may only resize clock buffers); on layout run 30 the
    flow measures 76.6 ps at SS, and the ECO has not been run on it yet.
  - Mutant 19 survives (equivalent only under the 16 ns reset minimum,
    `runs/r05_mutant_survivors.rst`).
- The SRAM clock advance at SS has no bound of its own any more: the paths
  into the SRAMs held 79.7 ps of setup at SS with the advance as built
  (layout run 21), and sign-off times them.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench and coverage checks and its mutant
check, the four-state reset bench, synthesis, the layout flow at full size
through detailed routing, early sign-off on the placed design, the
equivalence proof of the routed netlist, and the own checks: the flow's
slack and DRC reports, the floorplan and scan targets, the scan shift
simulation, the layout measurements and the power-grid check, each of them
also on its bad input. A check whose miss is listed in `signoff/pending`
reports it as open; any other miss fails.

Other targets: `make gds` (layout to GDS), `make signoff` (A0's whole
sign-off run, the own checks, the B0 ECO with its sign-off run and checks, and
the hand-off views of both), `make b0` (the B0 ECO), `make handoff` and `make
handoff-b0` (views), `make sim` (the bench runs in the simulator), `make
model` (protocol models, outside CI), `make formal` (the epoch proof).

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
