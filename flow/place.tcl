source $::env(FLOW_DIR)/load.tcl
load_stage $results/3_pdn.odb
run_hook PRE_GLOBAL_PLACE_TCL

# SCREENS UNDER THE RAIL STACKS
# A column of rail stacks leaves its gcells about half their vertical tracks, and cells
# placed under it have no room for their pin wires, so global placement sees the
# columns at a quarter of the density. Fixed taps stand under some of them, so the
# screens go before legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stacks [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      dict lappend stacks [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
set screens 0
dict for {x ys} $stacks {
  set ys [lsort -integer $ys]
  set start [lindex $ys 0]
  set last $start
  foreach y [concat [lrange $ys 1 end] [expr {[lindex $ys end] + 10 * $dbu}]] {
    if {$y - $last > 5 * $dbu} {
      create_blockage -region [list [expr {($x - $dbu) / double($dbu)}] [expr {$start / double($dbu) - 0.27}] \
        [expr {($x + $dbu) / double($dbu)}] [expr {$last / double($dbu) + 0.27}]] -max_density 25
      incr screens
      set start $y
    }
    set last $y
  }
}
puts "place: $screens screens under rail stack columns"

# FIRST PLACEMENT, FOR THE SCAN ORDER
set density $::env(PLACE_DENSITY)
global_placement -density $density {*}$::env(GLOBAL_PLACEMENT_ARGS)
# The spare flops must exist before the stitching, which takes every scan flop.
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
global_connect

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $density {*}$::env(GLOBAL_PLACEMENT_ARGS)
run_hook POST_GLOBAL_PLACE_TCL
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# PORT BUFFERS
# Every input meets a buffer first. Inputs that the buffering leaves out, such as
# scan_en under case analysis, get one here.
buffer_ports -inputs
set clock_ports [get_ports {clk ring_clk}]
foreach port [all_inputs] {
  if {[lsearch $clock_ports $port] >= 0} continue
  set loads [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  set buffered [expr {[llength $loads] == 1}]
  foreach load $loads {
    if {![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $load] ref_name]]} { set buffered 0 }
  }
  if {!$buffered} {
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name input_buffer
  }
}

# REPAIR AND LEGALIZATION
# The scan enable gets its buffer tree here, with every net over its slew or load limit.
estimate_parasitics -placement
repair_design
detailed_placement

# Setup is repaired once here with ideal clocks, so that placement can be judged.
run_hook PRE_REPAIR_TIMING_POST_PLACE_TCL
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
run_hook POST_DETAIL_PLACE_TCL

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_design_area > $reports/place_area.rpt
set stage place
source $::env(FLOW_DIR)/channel_use.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_area.rpt

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
