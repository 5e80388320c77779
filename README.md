# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
in ASAP7 at 1.2 GHz.

<img src="runs/almandine_iotlb_placement.png" width="300" alt="Placed layout: four bank columns of SRAM stacks, the band across the middle">

The design is **not signed off**. The routed layout exists and its figures are
below; the whole sign-off run and its open items are listed under Status.

## Targets and results

Run 02 is the whole sign-off run on the first layout (RTL of commit 7840638, flow of
commit 5352429). Run 03 is the layout of the current flow, which has not yet been
through a whole sign-off run. Records are in `runs/`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps (1.2 GHz) | flow +32.8 ps placed (run 03); sign-off setup -15.4 ps at SS (run 02); flow -13.8 ps routed (run 03) | sign-off run 02, layout flow run 03 |
| Hold | 5 ps uncertainty, SS and FF | sign-off +2.4 ps at FF (run 02); flow +14.8 ps (run 03) | sign-off run 02, layout flow run 03 |
| Lookup rate | 2 per cycle to different banks | 2.000 | bench `workload`, sign-off run 02 |
| Hit latency | at most 7 cycles | 6 | bench `workload`, sign-off run 02 |
| Idle full sweep | at most 600 cycles | 520 | bench `sweep`, sign-off run 02 |
| Cells | about 80,000 | 56,729 synthesized, 88,364 after layout | synthesis, layout flow run 03 |
| Starting utilization | 66% with SRAMs | 65.9% | floorplan stage, run 03 |
| Outline | 1.5:1, long edges west and east | 211.46 x 317.25 um, 1.500 | floorplan stage, run 03 |
| Max transition | 120 ps | 11 clock-tree pins over, up to 203 ps (run 02) | sign-off run 02 |
| Port skew | 5% of the period | 45.7 ps against 41.65 (run 02) | sign-off run 02 |
| IR drop | 2.5% per rail | not measured (sources on an old grid in run 02) | |
| SLVT share | at most 32% of cells | 4.9% | layout flow run 03 |
| Router DRC | none | 0 | layout flow run 03 |
| Kit DRC | no class beyond a stock block's | M7.W.2, 29 markers (run 02) | sign-off run 02 |
| LVS, equivalence | clean | pass (run 02); routed netlist of run 03 proved equal to the RTL | sign-off run 02, equivalence proof |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off run 02 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | sign-off run 02 |
| Power | | 191.4 mW at TT on the workload (estimate: typical-only SRAM view) | sign-off run 02 |

## Status

- Closed: RTL at full size (`SWEEP_SLOTS = 8`, chosen because 6 slots gave 45,600
  cells against the planned 80,000), the testbench (twelve runs, passing in the
  simulator four-state and in Verilator, and on both netlists in sign-off),
  coverage, mutants, the Murphi models and the epoch-wrap proof, placement within
  5% of the period, routing with no router DRC violation, hold, LVS, equivalence,
  crossings and early sign-off of the placed design.
- Open: setup at SS, clock-tree slew and port skew, port buffers, one DRC rule on
  the grid's via stacks, IR drop, the recorded sign-off figures, the scan shift
  simulation, the four-state reset simulation, the own clock and hold-buffer
  scripts, RTL freeze, and the B0 ECO. `signoff/pending` lists every open
  sign-off item with its figure.
- The locked planned size (`cells = 160000`) is twice the specification's
  estimate of about 80,000 cells; no check fails on it, so it is noted here.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's lock, design, bench and mutant checks, the layout flow at
full size through detailed routing, the flow's own slack and DRC check, early
sign-off on the placed design, the floorplan and scan target check, and the
equivalence proof of the routed netlist against the RTL.

Other targets: `make gds` (layout to GDS), `make signoff` (the whole sign-off
run), `make sim` (the bench runs in the simulator), `make model` (protocol
models, outside CI), `make formal` (the epoch proof).

The project needs the installed `signoff` command, OpenROAD, KLayout, Verilator,
SymbiYosys with Z3, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst), with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. `build/` is where every result goes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the block's RTL, one module per file |
| `tb/`, `model/` | the testbench, the reference model, SRAM and clock-gate models for simulation, Murphi models |
| `constraints/` | the constraints of the `func` and `scan_shift` modes |
| `flow/` | the layout flow's stages, floorplan and pin scripts, committed pin order |
| `tools/` | tool-specific make rules and scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
| `tests/` | formal proof, bad inputs for the own checks, model breaks |
