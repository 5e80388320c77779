source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
load_stage $results/7_grt.odb 1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# DETAILED ROUTE
run_hook PRE_DETAIL_ROUTE_TCL
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)

# REPAIR ON EXTRACTED WIRES
# Clock nets that the routed wires took over the slew aim are split, an SRAM whose
# advance the routed clock wires have cut below the limit moves up the tree, hold and
# then setup are repaired on the extracted wires, and what changed is routed again.
extract_for_timing $results/8_route_first.spef
reread_sdc
global_route -start_incremental
split_slow_clock_nets
set changed [raise_sram_leaves extracted]
foreach net $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
repair_hold
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
run_hook POST_DETAIL_ROUTE_TCL

# FILL
# Fillers only: decaps laid next to finished wires can break M1 spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route: $antennas antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/route_grid_$net.rpt
}
puts "route: [llength $changed] SRAM clock nets changed"

write_db $results/8_route.odb
write_def $results/8_route.def
