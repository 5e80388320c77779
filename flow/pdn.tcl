source $::env(FLOW_DIR)/load.tcl
read_db $results/2_pins.odb
source $results/floorplan_vars.tcl

# TAPS
# Rows stop a little short of the SRAMs; the channel rows keep about 17 um, enough for a tap at each end.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 0.54

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 runs north to south with a VDD and a VSS strap over the middle of every stack and
# every channel, so straps in the band stand at most 18 um apart.
set strap_width 1.6
set strap_gap 1.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set stack $floorplan(stack_width)
set channel $floorplan(channel)
foreach middle [list [expr {$stack / 2}] [expr {$stack + $channel / 2}] [expr {1.5 * $stack + $channel}]] {
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -starts_with POWER \
    -pitch $floorplan(bank_pitch) -offset [expr {$middle - $strap_gap / 2 - $strap_width}]
}
add_pdn_connect -grid core -layers {M1 M2}
# One via stack joins each M9 strap to each M2 rail. Wider cut pitches keep the
# V6 and V8 arrays to the deck's spacing; narrow stacks leave the channel's tracks free.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# SRAM GRID
# M8 runs east to west over each SRAM only and reaches its M4 supply pins by via stacks.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing 2.6 -pitch 8.4 -offset 1.0 -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M8} -cut_pitch $::env(SRAM_GRID_CUT_PITCH) \
  -max_columns $::env(SRAM_GRID_VIA_COLUMNS)
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
