source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
load_stage $results/6_cts.odb 1
run_hook PRE_GLOBAL_ROUTE_TCL

# LAYERS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
reread_sdc
report_worst_slack -max -digits 1 > $reports/grt_slack_before_repair.rpt
report_tns -digits 1 >> $reports/grt_slack_before_repair.rpt

# REPAIR ON ROUTES
# Clock nets are split on the routes' estimates, which run above the placement's.
split_slow_clock_nets
keep_port_buffers
repair_limits
repair_timing -setup
repair_hold
repair_limits
hold_sram_advance global_routing
detailed_placement
check_placement
# A revision may route every net again after the repair, in place of the nets that it
# touched alone (GLOBAL_ROUTE_AFTER_REPAIR full).
if {$::env(GLOBAL_ROUTE_AFTER_REPAIR) eq "full"} {
  global_route -verbose -congestion_report_file $reports/congestion_after_repair.rpt
} else {
  global_route -start_incremental
  global_route -end_incremental -verbose -congestion_report_file $reports/congestion_after_repair.rpt
}
run_hook POST_GLOBAL_ROUTE_TCL

# REPORTS
measure_sram_clock global_routing
reread_sdc
report_sram_clock $reports/sram_clock_grt.rpt
report_worst_slack -max -digits 1 > $reports/grt_slack.rpt
report_worst_slack -min -digits 1 >> $reports/grt_slack.rpt
report_tns -digits 1 >> $reports/grt_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_limits.rpt
report_design_area > $reports/grt_area.rpt

write_db $results/7_grt.odb
write_def $results/7_grt.def
