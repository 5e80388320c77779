source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/sram_clock.tcl
load_stage $results/5_place.odb
run_hook PRE_CTS_TCL

# CLOCK TREE
# The SRAM clock pins ask for a negative latency, which the tree builder turns into an
# advance over the registers; the request is then unset, so that timing sees the tree.
# Later rounds correct each SRAM's request by what it missed at the fast corner, and
# move port registers that the tree left far from the mean arrival back towards it,
# since port budgets count from that mean.
source $::env(FLOW_DIR)/clock_nets.tcl

# CLOCK GATES
# A revision may give the RTL's clock gates a stronger and faster cell of the same
# function, so that less of the tree hangs below each gate and its enable check comes
# later (CLOCK_GATE_CELL; empty keeps the gates as synthesized).
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    incr swapped
  }
  puts "clock gates: $swapped gates now $::env(CLOCK_GATE_CELL)"
}
set srams [lmap inst [[ord::get_db_block] getInsts] { if {![[$inst getMaster] isBlock]} continue; pin_of $inst clk }]
set port_pins [port_register_pins]
puts "port clock: [llength $port_pins] port registers"
foreach pin $srams {
  set request([get_full_name $pin]) [expr {-$::env(SRAM_CLOCK_REQUEST)}]
  set pin_of_name([get_full_name $pin]) $pin
}
foreach pin $port_pins {
  set pin_of_name([get_full_name $pin]) $pin
}

# The bank's slot copies start the slot side of the e2 to e3 paths, which the SRAM
# advance does not help, so a revision may ask for them early too (ps; 0 asks nothing).
if {$::env(SLOT_COPY_CLOCK_REQUEST) != 0} {
  set slot_copies 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^u_bank\d[.](g_slot|slot_active|epoch_copy)} [$inst getName]]} continue
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [pin_of $inst CLK]
    set request([get_full_name $pin]) [expr {-$::env(SLOT_COPY_CLOCK_REQUEST)}]
    set pin_of_name([get_full_name $pin]) $pin
    incr slot_copies
  }
  puts "slot clock: $slot_copies slot copies asked $::env(SLOT_COPY_CLOCK_REQUEST) ps early"
}
for {set round 0} {$round < 3} {incr round} {
  set requested {}
  foreach key [array names request] {
    set pin $pin_of_name($key)
    set_clock_latency $request($key) $pin
    lappend requested $pin
  }
  clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) {*}$::env(CTS_ARGS)
  unset_clock_latency $requested
  set ::clock_tree_built 1
  estimate_parasitics -placement
  reread_sdc
  set broken [measure_sram_clock placement]
  set port_skew [measure_port_skew]
  puts "clock tree: round $round, [llength $broken] SRAMs off their advance, port registers up to [format %.1f $port_skew] ps from the mean"
  if {![llength $broken] && $port_skew <= $::env(PORT_SKEW_AIM)} break
  set aim [expr {$::env(SRAM_CLOCK_ADVANCE_FAST) + 5}]
  foreach pin $srams {
    set name [get_full_name [get_cells -of_objects $pin]]
    set key [get_full_name $pin]
    set request($key) [expr {$request($key) - ($aim - $sram_advance($name,fast)) * $::env(SRAM_CLOCK_GAIN)}]
  }
  foreach key [array names port_offset] {
    if {abs($port_offset($key)) <= $::env(PORT_SKEW_AIM) && ![info exists request($key)]} continue
    if {![info exists request($key)]} { set request($key) 0.0 }
    set request($key) [expr {$request($key) - $port_offset($key)}]
  }
}
# CLOCK NETS OVER THE SLEW AIM
estimate_parasitics -placement
split_slow_clock_nets

hold_sram_advance placement
source $::env(FLOW_DIR)/scan_order.tcl
run_hook POST_CTS_TCL

# TIMING REPAIR
estimate_parasitics -placement
reread_sdc
keep_port_buffers
repair_limits
repair_timing -setup
repair_hold
hold_sram_advance placement
detailed_placement
check_placement
report_sram_clock $reports/sram_clock.rpt

# REPORTS
estimate_parasitics -placement
report_clock_latency > $reports/cts_clock.rpt
foreach scene {slow fast} {
  report_clock_skew -scenes $scene >> $reports/cts_clock.rpt
  report_clock_skew -hold -scenes $scene >> $reports/cts_clock.rpt
}
report_worst_slack -max -digits 1 > $reports/cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/cts_slack.rpt
report_tns -digits 1 >> $reports/cts_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_design_area > $reports/cts_area.rpt

write_db $results/6_cts.odb
write_def $results/6_cts.def
