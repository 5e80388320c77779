source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clock.tcl

# A stage's layout, timed as the flow timed it there
set stage $::env(CLASS_STAGE)
set tree_built [expr {$stage ni {5_place}}]
load_stage $results/$stage.odb $tree_built
switch -glob $stage {
  5_place - 6_cts { estimate_parasitics -placement }
  7_grt { estimate_parasitics -global_routing }
  default { read_spef $results/9_final.spef }
}
reread_sdc

# WORST PATH OF EACH ENDPOINT
set out_dir $::env(CLASS_DIR)
file mkdir $out_dir
report_checks -path_delay max -group_path_count $::env(CLASS_PATHS) -endpoint_path_count 1 -format json \
  > $out_dir/setup_paths.json

# CLOCK ARRIVAL AT EVERY REGISTER AND SRAM
set arrivals [open $out_dir/clock_arrivals.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set pin [pin_of $inst clk]
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set pin [pin_of $inst CLK]
  } else {
    continue
  }
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  puts $arrivals "[$inst getName]\t$master\t[get_name [lindex $clocks 0]]\t[format %.1f [rise_arrival $pin slow]]\t[format %.1f [rise_arrival $pin fast]]"
}
close $arrivals
