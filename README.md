# Almandine-IOTLB

Almandine-IOTLB is the range-invalidation sweep engine of a server IOMMU. Two
lookup ports translate I/O virtual addresses through four banks, each with four
IOTLB ways and two nested walk-cache ways in 256x128 SRAMs (24 macros in all).
A sweep engine clears every entry that matches one of up to eight active range
invalidations, drops walker fills that could bring a cleared translation back,
and retires waits in order on the completion link. Configuration and event
counters sit on a register ring with its own clock. The block is one flat level
(`almandine_iotlb`, no hierarchy) in ASAP7 at 1.2 GHz.

<img src="runs/almandine_iotlb_placement.png" width="300" alt="Placed layout: four bank columns of SRAM stacks, the band across the middle">

The design is **not signed off**. The last whole sign-off run ended
SIGNOFF OPEN (27 checks passed, the IR drop open); the open items are listed under Status and in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 7840638 (`SWEEP_SLOTS = 8`). The die is
211.464 um by 317.25 um (core 207.144 um by 312.93 um), 65.9% utilized with the
SRAMs at the floorplan stage. Later RTL changes need a reason from a report, a
review or a failing test. See `runs/runs.rst`.

## Targets and results

Sign-off run 04 (`signoff run signoff/almandine_iotlb.toml -j 8 --record`)
judged commit e2c9e6d, whose layout (layout run 19, flow of commit eaa88ed)
`make gds` builds from a clean state. Its figures are in `runs/signoff.csv`.
Sign-off run 05 was `make signoff` on a clean checkout of commit b583d6d: it
rebuilt the same layout to GDS, ended SIGNOFF OPEN with 28 checks passed
(record within 2% of run 04) and the IR drop open, and then ran the own checks,
which passed with the misses of `signoff/pending` shown as open. The own checks ran on the same
layout. Records are in `runs/`.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 833 ps (1.2 GHz) | setup +17.4 ps at SS, met in every mode and corner | sign-off run 04 |
| Hold | 5 ps uncertainty, SS and FF | +16.0 ps at FF, met in every mode and corner | sign-off run 04 |
| Lookup rate | 2 per cycle to different banks | 2.000 | bench `workload`, sign-off run 04 |
| Hit latency | at most 7 cycles | 6 | bench `workload`, sign-off run 04 |
| Idle full sweep | at most 600 cycles | 520 | bench `sweep`, sign-off run 04 |
| Cells | about 80,000 planned at 6 slots; the locked limit is 114,000 | 56,729 synthesized, 91,318 after layout | synthesis; sign-off run 04 |
| Starting utilization | 66% with SRAMs | 65.9% | floorplan stage, `make check-targets` |
| Outline | 1.5:1, long edges west and east | 211.464 x 317.25 um, 1.500 | `make check-targets` |
| Max transition | 120 ps | met | sign-off run 04 |
| Clock-path slew | 90 ps (B0) | 85.0 ps at SS, 64.8 ps at FF | `make measure`, layout run 19 |
| Port skew | 5% of the period | met | sign-off run 04 |
| SRAM clock advance | at least 30 ps at FF | at least 34.8 ps at FF (98.5 ps at most at SS, over the flow's own 90 ps) | `make measure`, layout run 19 |
| Clock skew and insertion | | clk registers 334.5 to 381.0 ps at SS (skew 46.4 ps), 193.5 to 223.4 ps at FF (skew 29.9 ps); ring_clk skew 2.1 ps | `make measure`, layout run 19 |
| IR drop | 2.5% per rail | 88.1% on VDD, 92.1% on VSS (open) | sign-off run 04 |
| SLVT share | at most 32% of cells | 3.2% (2,954 of 91,318) | `make measure`, layout run 19 |
| Hold-buffer area | under 7% of cell area | 6.2% (8,857 hold buffers) | `make measure`, layout run 19 |
| Router DRC | none | 0, antenna 0 | layout run 19 |
| Global-route overflow | none | 233 tracks after repair (open); detailed routing clean | layout run 19 |
| Kit DRC | no class beyond a stock block's | pass, on the 141 of 704 windows that sign-off draws | sign-off run 04 |
| LVS, equivalence | clean | pass; the routed netlist is proved equal to the RTL | sign-off run 04, `make equiv` |
| Scan | every chain shifts | 4 chains (3,742, 3,742, 3,743 and 168 flops), 4,097 bits each, no mismatch | `make scan-sim`, layout run 19 |
| Reset from closed gates | no control output unknown | none unknown | `make sim-reset` |
| Coverage | 90% lines and branches | 100% lines, 99.6% branches | sign-off run 04 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 20 of 20 | sign-off run 04 |
| Power | | 192.6 mW at TT on the workload (estimate: typical-only SRAM view) | sign-off run 04 |

## Status

- Closed: RTL at full size and frozen, the testbench (twelve runs, passing in
  the simulator four-state and in Verilator, and on both netlists in sign-off),
  coverage, mutants, the Murphi models and the epoch-wrap proof, scan through
  every chain, the four-state reset simulation, timing in both modes at every
  corner, clock-path slew, port skew, port buffers, LVS, equivalence,
  crossings, router DRC, and the own target scripts.
- Open, each with its figure in `signoff/pending`: the IR drop (88.1% on VDD and 92.1% on VSS
  against 2.5%, because the bumps reach only 4 of each rail's 12 M9 straps and
  the others are fed through the M2 rails, so the grid needs a rework), the
  SRAM clock advance at SS over the flow's own 90 ps bound (10 SRAMs, up to
  98.5 ps, with setup met), and the global-route overflow (233 tracks at the
  channel mouths and in the band; a layer adjustment of 0.15 cut it to 4 tracks
  in layout run 20, which no sign-off run has judged).
- Mutant 19 survives. It is equivalent only under the 16 ns reset minimum of
  the Design Specification, and a test would have to break that rule
  (`runs/r05_mutant_survivors.rst`).
- The four-state reset bench showed the lookup response and completion data
  unknown for one cycle after the first edge of reset, while their valid is
  low. The interface now gives their reset values from the second edge.
- Not started: the B0 hold and transition change.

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

Other targets: `make gds` (layout to GDS), `make signoff` (the whole sign-off
run, then the own checks), `make sim` (the bench runs in the simulator), `make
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
