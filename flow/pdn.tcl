source $::env(FLOW_DIR)/load.tcl
read_db $results/2_pins.odb
source $results/floorplan_vars.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $floorplan(core) core_x0 core_y0 core_x1 core_y1
lassign $floorplan(band) band_y0 band_y1

# M8 and M9 straps are 2 um wide with 1 um gaps, VDD and VSS alternating, so each net
# has a strap every 6 um. Offsets give a strap's centre.
set strap_width 2.0
set strap_gap 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_gap)}]
set sram_strap_offset 1.5

# Sign-off spreads an SRAM's current over its M4 pins, which are 96 nm wide, so each
# SRAM gets M7 risers at a quarter and three quarters of its width for each net, joined
# to every pin below and every M8 strap above. At 416 nm their M5 and M7 metal keeps to
# the deck's widths (M5 at most 480 nm and an odd multiple of 24, M7 an odd multiple of 32).
set sram_riser_width 0.416
set sram_riser_pitch [expr {$floorplan(stack_width) / 2}]

# SRAM ROWS AND BRIDGES
# Two VDD and VSS pairs of bridges cross every channel in each SRAM row, on the row's
# fourth and eleventh M8 pairs, so that they meet the SRAMs' own straps of the same
# net and no point of a channel strap lies more than about 21 um from a bridge.
set sram_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bottom [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
    if {[lsearch -real $sram_rows $bottom] < 0} {
      lappend sram_rows $bottom
    }
  }
}
set sram_rows [lsort -real $sram_rows]
set bridges {}
foreach bottom $sram_rows {
  foreach pair {3 10} {
    set centre [expr {$bottom + $sram_strap_offset + $pair * $strap_pitch}]
    lappend bridges [list VDD $centre] [list VSS [expr {$centre + $strap_width + $strap_gap}]]
  }
}

# ROWS UNDER BRIDGES
# The rows under a bridge and 1 um either side go, so that no rail stack's M8 pad
# stands within the deck's 1 um of the bridge's long edges.
set margin 1.0
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  foreach bridge $bridges {
    set centre [lindex $bridge 1]
    if {$high > $centre - $strap_width / 2 - $margin && $low < $centre + $strap_width / 2 + $margin} {
      incr removed_rows
      odb::dbRow_destroy $row
      break
    }
  }
}
set channel_width 0.0
foreach channel $floorplan(channels) {
  set channel_width [expr {$channel_width + [lindex $channel 1] - [lindex $channel 0]}]
}
set lost_sites [expr {int($removed_rows * $channel_width / 0.054)}]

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
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {vdd vss} $bridges {
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch [expr {4 * $strap_pitch}] \
    -offset [expr {[lindex $vdd 1] - $core_y0}] -number_of_straps 1 -starts_with POWER
}
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset [expr {$strap_width / 2}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4 -ongrid {M4 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_stripe -grid sram -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch \
  -offset $sram_strap_offset -starts_with POWER
add_pdn_stripe -grid sram -layer M7 -width $sram_riser_width -spacing [expr {$sram_riser_pitch / 2 - $sram_riser_width}] \
  -pitch $sram_riser_pitch -offset [expr {$sram_riser_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch $::env(SRAM_GRID_CUT_PITCH)
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $::env(SRAM_GRID_CUT_PITCH)
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# BRIDGE ENDS
# The grid keeps the channel's M8 a spacing away from the SRAMs' own straps. Each
# bridge is drawn again from stack to stack, over that gap, to join them.
set bridge_wires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
                              VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]
set m8 [[ord::get_db_tech] findLayer M8]
foreach bridge $bridges {
  lassign $bridge net centre
  set low [expr {$centre - $strap_width / 2}]
  foreach channel $floorplan(channels) {
    lassign $channel channel_x0 channel_x1
    odb::dbSBox_create [dict get $bridge_wires $net] $m8 \
      [expr {round(($channel_x0 - 0.048) * $dbu)}] [expr {round($low * $dbu)}] \
      [expr {round(($channel_x1 + 0.048) * $dbu)}] [expr {round(($low + $strap_width) * $dbu)}] STRIPE
  }
}

# ABUTTED STACKS
# Each SRAM's straps stop short of its edges, so the straps of abutted SRAMs are
# joined over the gap, and M8 runs across each pair of stacks.
foreach net {VDD VSS} {
  set straps [dict create]
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDY] >= $strap_width * $dbu} {
        dict lappend straps [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  dict for {span pieces} $straps {
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      set left [lindex $pieces [expr {$i - 1}] 1]
      set right [lindex $pieces $i 0]
      if {$right > $left && $right - $left <= 8.0 * $dbu} {
        odb::dbSBox_create [dict get $bridge_wires $net] $m8 $left [lindex $span 0] $right [lindex $span 1] STRIPE
      }
    }
  }
}

# RAIL STACK COLUMNS
# The grid puts a stack on every M9 strap at every rail. Each column blocks M4 and M6
# tracks across the rows it crosses, so only chosen pairs keep theirs: in the band two
# pairs over each pair of stacks, one over each edge stack and one under each pad
# column, none over the channel mouths, and two pairs in each channel.
proc strap_pair_near {x} {
  upvar strap_width width strap_pitch pitch core_x0 x0
  set index [expr {round(($x - $x0 - $width / 2) / $pitch)}]
  set vdd [expr {$x0 + $width / 2 + $index * $pitch}]
  return [list [expr {$vdd - $width / 2}] [expr {$vdd + $pitch / 2 + $width / 2}]]
}

set stack_groups {}
set group_start $core_x0
foreach channel $floorplan(channels) {
  lappend stack_groups [list $group_start [lindex $channel 0]]
  set group_start [lindex $channel 1]
}
lappend stack_groups [list $group_start $core_x1]

set keep {}
foreach group $stack_groups {
  lassign $group x0 x1
  if {$x1 - $x0 > 1.5 * $floorplan(stack_width)} {
    set centres [list [expr {$x0 + 0.25 * ($x1 - $x0)}] [expr {$x0 + 0.75 * ($x1 - $x0)}]]
  } else {
    set centres [list [expr {($x0 + $x1) / 2}]]
  }
  foreach centre $centres {
    lappend keep [concat [strap_pair_near $centre] $band_y0 $band_y1]
  }
}

# The pads stand in columns 50 um apart from the westmost strap, and the pairs under
# them carry stacks through the band too, so that the band's rails meet the pads'
# straps without a detour through the SRAM rows.
for {set column [expr {$core_x0 + $strap_width / 2}]} {$column <= $core_x1} {set column [expr {$column + 50.0}]} {
  lappend keep [concat [strap_pair_near $column] $band_y0 $band_y1]
}

# The band's first and last rows are cut at the SRAMs' halo, so the channel columns reach 1 um into it.
# A revision whose clock tree draws more current at the mouths may run them through the
# band (BAND_MOUTH_STACKS 1).
# The pair nearest a quarter of the channel can have one strap over an SRAM, where its
# stacks are dropped (bank 1's east VSS column on this floorplan). A revision may move
# such a pair by half a pitch, so that both nets keep a column in the channel
# (CHANNEL_STACKS_INSIDE 1).
foreach channel $floorplan(channels) {
  lassign $channel x0 x1
  foreach centre [list [expr {$x0 + 0.25 * ($x1 - $x0)}] [expr {$x0 + 0.75 * ($x1 - $x0)}]] {
    set pair [strap_pair_near $centre]
    if {$::env(CHANNEL_STACKS_INSIDE)} {
      set shift [expr {$strap_pitch / 2}]
      if {[lindex $pair 1] > $x1} {
        set pair [list [expr {[lindex $pair 0] - $shift}] [expr {[lindex $pair 1] - $shift}]]
      } elseif {[lindex $pair 0] < $x0} {
        set pair [list [expr {[lindex $pair 0] + $shift}] [expr {[lindex $pair 1] + $shift}]]
      }
    }
    if {$::env(BAND_MOUTH_STACKS)} {
      lappend keep [concat $pair [expr {$core_y0 - 1}] [expr {$core_y1 + 1}]]
    } else {
      lappend keep [concat $pair [expr {$core_y0 - 1}] [expr {$band_y0 + 1}]] [concat $pair [expr {$band_y1 - 1}] [expr {$core_y1 + 1}]]
    }
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set removed_stacks 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
        if {$layer in {M1 M9}} continue
      } else {
        # The stacks' pads on M3 to M8 go with their vias.
        set layer [[$box getTechLayer] getName]
        if {$layer in {M1 M2 M9} || [$box getDX] > $dbu || [$box getDY] > $dbu} continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set wanted 0
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
          set wanted 1
          break
        }
      }
      foreach bridge $bridges {
        set centre [lindex $bridge 1]
        if {!$wanted && abs($y - $centre * $dbu) <= $strap_width / 2 * $dbu} {
          set wanted 1
        }
      }
      foreach region $keep {
        lassign $region kx0 kx1 ky0 ky1
        if {!$wanted && $x >= $kx0 * $dbu && $x <= $kx1 * $dbu && $y >= $ky0 * $dbu && $y <= $ky1 * $dbu} {
          set wanted 1
        }
      }
      if {!$wanted} {
        odb::dbSBox_destroy $box
        incr removed_stacks
      }
    }
  }
}

set report [open $reports/grid.txt w]
puts $report "bridge straps [llength $bridges] per channel, rows removed $removed_rows, channel sites lost $lost_sites"
puts $report "rail stack columns kept [llength $keep], vias removed $removed_stacks"
close $report
puts [exec cat $reports/grid.txt]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}

write_db $results/3_pdn.odb
write_def $results/3_pdn.def
