# C0 LAYOUT
# The A0 flow at 714 ps in its own folder, with B1's function, A0's pin order and
# A0's frozen core width (Design Specification, section Revision C0).
export DESIGN_NAME := almandine_iotlb
export SYNTH_NETLIST_FILES := build/c0/synth/almandine_iotlb.v
export SDC_FILE := constraints/c0/func.sdc
export SCAN_SDC_FILE := constraints/c0/scan_shift.sdc
export FLOORPLAN_CORE_WIDTH := 207.144
PNR_DIR := build/c0/pnr
PNR_PICTURE := runs/almandine_iotlb_c0_placement.png
PNR_GRID_PICTURE := runs/almandine_iotlb_c0_grid.png

# POWER GRID
# At 1.4 GHz the tree's leaves and gates at the channel mouths drew the worst drop, so
# the channels' rail stacks run on through the band.
export BAND_MOUTH_STACKS := 1
# Sign-off read 2.504% on VSS at a leaf buffer on the east side of bank 1's channel (run
# 46), whose channel had a single VSS column: the other pair's VSS strap stands over the
# SRAM, where its stacks are dropped.
export CHANNEL_STACKS_INSIDE := 1

# PLACEMENT
# Placement makes room for wires where global routes crowd, which took the overflow
# at the top mouth of bank 3's channel from 44 to 38 tracks (layout run 44 and a trial
# from its settings).
export PLACE_ARGS := -routability_driven

# CLOCK TREE
# A0's tree at 714 ps had sink latencies of 503 to 575 ps at SS on layout run 43, and
# the 5% derates on the port reference and the capture, with the hold buffers that
# the same terms put on every input path, left the port inputs 33 to 40 ps short.
# SLVT tree cells 100 um apart roughly halve the latency (140 um left clock wires at
# 101 ps on run 44), and ICGx4 SLVT gates shorten the branch below each gate, whose
# enable check (cmd_valid into the queue) came 90 ps ahead of the leaves. BUFx16f stays
# at the root only: inside the tree, clusters of them at the channel mouths drew the
# worst static drop (3.21% on VSS, run 45).
export CTS_BUF_LIST := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF := BUFx16f_ASAP7_75t_SL
export CTS_BUF_DISTANCE := 100

# Sign-off read the routed clock wires about 6% slower than the flow (91.8 ps where the
# flow had 86.5 on run 45), so the tree and its later splits aim at 75 ps.
export CLOCK_SLEW_LIMIT := 75
export CLOCK_GATE_CELL := ICGx4_ASAP7_75t_SL

# The SRAM side of e2 to e3 gets a larger advance, and the slot copies, which start
# its slot side, are clocked early.
export SRAM_CLOCK_REQUEST := 85
export SRAM_CLOCK_ADVANCE_MAX := 110
export SLOT_COPY_CLOCK_REQUEST := 25

# The flow's hold slack matched sign-off's at FF on A0 and B0, so 4 ps of margin over
# the 10 ps hold uncertainty is enough, and every port input carries less padding.
export HOLD_SLACK_MARGIN := 4

# GLOBAL ROUTE
# The repair at global route puts about 3,000 cells into the channels, and routing only
# the nets it touched left 38 to 44 tracks of overflow there; routing every net again
# after it left none (trial on run 44's settings).
export GLOBAL_ROUTE_AFTER_REPAIR := full
