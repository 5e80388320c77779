# REVISION
# A revision's own settings (config_REVISION.mk) are read first and win over these.
export REVISION ?= A0
include $(wildcard flow/config_$(REVISION).mk)

# FLOORPLAN AND PINS
export DESIGN_NAME ?= almandine_iotlb
export SYNTH_NETLIST_FILES ?= build/synth/almandine_iotlb.v
export SDC_FILE ?= constraints/func.sdc
export SCAN_SDC_FILE ?= constraints/scan_shift.sdc
export PIN_ORDER ?= flow/pin_order.txt
# The outline is frozen at the RTL freeze's (core 207.144 um wide), because the locked die
# area and every later revision's frozen outline follow it.
export FLOORPLAN_CORE_WIDTH ?= 207.144
export SET_RC_TCL ?= flow/rc.tcl

# POWER GRID
# The SRAM grid's via stacks from M4 to M8 must keep their M7 pads under the deck's
# 0.64 um width and their M5 pads off an even multiple of the 24 nm minimum width.
export SRAM_GRID_VIA_COLUMNS ?= 5
export SRAM_GRID_CUT_PITCH ?= 0.110
# Rail stacks over the channel mouths in the band, 1 to keep them
export BAND_MOUTH_STACKS ?= 0
# Channel stack pairs moved inside the channel where a strap of theirs is over an SRAM, 1 to move
export CHANNEL_STACKS_INSIDE ?= 0

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export PLACE_SEED ?= 1
# Further global placement options of a revision
export PLACE_ARGS ?=

# SPARE GROUPS
# A group at about every 20 um of rows in each region, and two on the ring clock beside
# the ring node (Design Specification, section Spare cells).
export SPARE_PITCH ?= 20
export SPARE_RING_GROUPS ?= 2

# CLOCK TREE
# The SDC limits clock slew to 90 ps; the tree and its repairs aim at 80 to leave room
# for the routed wires, and tree cells stand at most 60 um apart. At 100 um one node of
# the tree reached 33 leaf buffers over 100 by 110 um and 103 ps (layout run 27).
export CLOCK_SLEW_LIMIT ?= 80
export CTS_BUF_LIST ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF ?= BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40
export CTS_BUF_DISTANCE ?= 60

# Port budgets count from the mean clock arrival, and sign-off holds port registers
# within 5% of the period of it (41.7 ps); the tree aims at 30 ps.
export PORT_SKEW_AIM ?= 30

# The SRAMs ask for a 65 ps advance at the slow corner and must keep at least 30 ps at
# the fast one. Later trees correct each request by 1.2 ps for each ps missed there.
# The tree's reports mark an SRAM over 90 ps at the slow corner; that is no limit,
# since sign-off times the paths into the SRAMs with the advance as built.
export SRAM_CLOCK_REQUEST ?= 65
export SRAM_CLOCK_ADVANCE_FAST ?= 30
export SRAM_CLOCK_ADVANCE_MAX ?= 90
export SRAM_CLOCK_GAIN ?= 1.2
# Clock gates as synthesized, unless a revision names a stronger cell.
export CLOCK_GATE_CELL ?=
# Slot copies clocked early, in ps; 0 leaves them to the tree.
export SLOT_COPY_CLOCK_REQUEST ?= 0
export HOLD_SLACK_MARGIN ?= 10

# The second detailed route moves wires that the repair on extracted wires has timed,
# so setup is repaired there with a margin.
export SETUP_SLACK_MARGIN ?= 10

# ROUTING
# Signals and clocks stay on M2 to M7; M8 and M9 carry only the grid.
export MIN_ROUTING_LAYER ?= M2
export MIN_CLK_ROUTING_LAYER ?= M4
export MAX_ROUTING_LAYER ?= M7
# The global router keeps 15% of each layer's tracks in reserve. At that share its
# capacity matched the detailed router on layout run 19 (same violations at every
# iteration as at 25%, and none at the end), and at 25% it reported overflow on
# edges that still had free tracks.
export ROUTING_LAYER_ADJUSTMENT ?= 0.15
# After the repair at global route only the nets it touched are routed again.
export GLOBAL_ROUTE_AFTER_REPAIR ?= incremental
export ROUTE_SEED ?= 1
export FILL_CELLS ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
