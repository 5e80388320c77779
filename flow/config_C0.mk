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
