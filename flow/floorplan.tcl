source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# SCAN FLOPS
# The outline is sized from the design as it stands at the floorplan, scan flops included.
source $::env(FLOW_DIR)/scan_swap.tcl

# NETLIST FACTS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    lappend macros "{\"name\": \"[string map {\\ \\\\} [$inst getName]]\", \"width\": $width, \"height\": $height}"
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set facts [open $results/netlist_facts.json w]
puts $facts "{\"cell_area\": $cell_area, \"macros\": \[[join $macros {, }]\]}"
close $facts

# OUTLINE AND SRAMS
set frozen_outline {}
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)] && $::env(FLOORPLAN_CORE_WIDTH) ne ""} {
  set frozen_outline [list --core-width $::env(FLOORPLAN_CORE_WIDTH)]
}
exec python3 $::env(FLOW_DIR)/floorplan.py $results/netlist_facts.json {*}$frozen_outline \
  --tcl $results/floorplan_macros.tcl --json $results/floorplan.json --vars $results/floorplan_vars.tcl \
  --report $reports/floorplan.txt
puts [exec cat $reports/floorplan.txt]
source $results/floorplan_macros.tcl
source $platform/openRoad/make_tracks.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

report_design_area
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
