source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
load_stage $results/8_route.odb 1

write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v

# EXTRACTION
extract_for_timing $results/9_final.spef
reread_sdc

# TIMING AND LIMITS
report_worst_slack -max -digits 1 > $reports/final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_slack.rpt
report_tns -digits 1 >> $reports/final_slack.rpt
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 20 -digits 1 > $reports/final_hold_$scene.rpt
  report_clock_skew -scenes $scene >> $reports/final_clock.rpt
  report_clock_skew -hold -scenes $scene >> $reports/final_clock.rpt
}
report_clock_latency >> $reports/final_clock.rpt
read_sdc $::env(SCAN_SDC_FILE)
report_worst_slack -max -digits 1 > $reports/final_shift_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_shift_slack.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/final_shift_hold.rpt
reread_sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
measure_sram_clock extracted
report_sram_clock $reports/sram_clock_final.rpt

# CELLS
report_design_area > $reports/final_area.rpt
set stage final
source $::env(FLOW_DIR)/channel_use.tcl
set counts {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
  dict incr counts $vt
  incr cells
}
set share [open $reports/final_area.rpt a]
dict for {vt count} $counts {
  puts $share [format "%-3s %7d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $share

write_sdc $results/9_final.sdc
