source $::env(FLOW_DIR)/load.tcl
set start $::env(ECO_START_DIR)

# B0 DATABASE
read_db $start/9_final.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
read_spef $start/9_final.spef
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TIMING FIGURES
proc worst_slack {delay scene} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    error "eco: no $delay path at $scene"
  }
  return $worst
}

# Writes the slack of each mode and corner and the limit misses as "STATE KEY VALUE"
# lines. Limits are judged with scan_en free, as sign-off judges them.
proc report_state {state} {
  global reports
  set lines {}
  foreach sdc [list $::env(SCAN_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    set mode [file rootname [file tail $sdc]]
    foreach scene {slow fast} {
      foreach {kind delay} {setup max hold min} {
        lappend lines "$state $mode/$scene/$kind [format %.2f [worst_slack $delay $scene]]"
      }
    }
  }
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 > $reports/eco_limits_$state.rpt
  read_sdc $::env(SDC_FILE)
  set channel [open $reports/eco_limits_$state.rpt]
  lappend lines "$state limit_misses [regexp -all {VIOLATED} [read $channel]]"
  close $channel
  set channel [open $reports/eco_figures.rpt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Each cell's master and place, fillers and taps included: a metal-only change keeps
# every one of them.
proc take_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

file delete $reports/eco_figures.rpt
report_state before
set b0_cells [take_cells]

# PLAN
# The plan reads B0's netlist and places, chooses the spare cells by their distance to
# the logic they join, and writes the connections as odb edits.
exec python3 eco/b1_plan.py --netlist $start/9_final.v --def $start/9_final.def \
  --lef-dir $platform/lef --tcl $results/b1_edits.tcl --report $reports/b1_plan.txt
puts [exec cat $reports/b1_plan.txt]

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc eco_connect {inst_name pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: no instance $inst_name or net $net_name"
  }
  # Spare gates and their tie nets are kept from every repair; the mark is lifted for
  # the edit alone.
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept {}
  foreach object [concat [list $inst $net] [expr {$old ne "NULL" ? [list $old] : {}}]] {
    lappend kept $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach {object mark} $kept {
    $object setDoNotTouch $mark
  }
}

# EDITS
global_route -start_incremental
source $results/b1_edits.tcl
set wires 0
foreach name $eco_touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is missing"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [llength $eco_touched_nets] nets touched, $wires of them had wires"

# ROUTING
global_route -end_incremental -verbose -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
set channel [open $reports/route_drc.rpt]
set drc [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel

# CELLS KEPT
set changed 0
set b1_cells [take_cells]
foreach name [lsort -unique [concat [dict keys $b0_cells] [dict keys $b1_cells]]] {
  if {![dict exists $b0_cells $name] || ![dict exists $b1_cells $name] ||
      [dict get $b0_cells $name] ne [dict get $b1_cells $name]} {
    puts "eco: cell $name was added, removed, moved or resized"
    incr changed
  }
}
if {$changed} {
  error "eco: $changed cells changed in a metal-only change"
}

global_connect
write_db $results/9_final.odb
write_def $results/9_final.def
write_verilog $results/9_final.v

# LAYERS CHANGED
exec python3 eco/b1_layers.py --before $start/9_final.def --after $results/9_final.def \
  --tech-lef $platform/lef/asap7_tech_1x_201209.lef --report $reports/b1_layers.txt

# EXTRACTION AND FIGURES
extract_for_timing $results/9_final.spef
report_state after
set antennas [check_antennas -report_file $reports/antenna.rpt]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco_grid_$net.rpt
}
set channel [open $reports/eco_figures.rpt a]
puts $channel "eco route_drc $drc"
puts $channel "eco cells_changed $changed"
puts $channel "eco nets_touched [llength $eco_touched_nets]"
puts $channel "eco antenna_violations $antennas"
close $channel

# REPORTS
read_sdc $::env(SDC_FILE)
report_worst_slack -max -digits 1 > $reports/final_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_slack.rpt
report_tns -digits 1 >> $reports/final_slack.rpt
read_sdc $::env(SCAN_SDC_FILE)
report_worst_slack -max -digits 1 > $reports/final_shift_slack.rpt
report_worst_slack -min -digits 1 >> $reports/final_shift_slack.rpt
read_sdc $::env(SDC_FILE)
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $reports/eco_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -sort_by_slack -group_path_count 10 -digits 1 > $reports/eco_hold_$scene.rpt
}
set new_pins {}
foreach name $eco_touched_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [string map {[ \\[ ] \\]} $name]]] {
    if {[get_property $pin direction] eq "input"} { lappend new_pins $pin }
  }
}
foreach scene {slow fast} {
  report_checks -through $new_pins -path_delay [expr {$scene eq "slow" ? "max" : "min"}] -scenes $scene \
    -group_path_count 40 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/b1_paths_$scene.rpt
}
write_sdc $results/9_final.sdc
