source $::env(FLOW_DIR)/load.tcl
read_db $results/1_floorplan.odb

exec python3 $::env(FLOW_DIR)/pins.py place --order $::env(PIN_ORDER) \
  --floorplan $results/floorplan.json --tcl $results/pin_places.tcl
source $results/pin_places.tcl

# Every port must have its place from the pin order.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}

write_db $results/2_pins.odb
write_def $results/2_pins.def
