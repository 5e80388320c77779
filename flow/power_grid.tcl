source $::env(FLOW_DIR)/load.tcl
load_stage $results/9_final.odb 1
read_spef $results/9_final.spef

set out $::env(POWER_DIR)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {VDD VSS}
set report [open $out/power.rpt w]

# GRID CHECK
# A failed check stops nothing here, so that both nets and the drop are still reported.
foreach net $nets {
  file delete $out/grid_$net.rpt
  set status pass
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    puts "power_grid: $message"
    set status fail
  }
  set faults {shapes 0 instances 0}
  set group [$block findMarkerCategory PSM]
  if {$group ne "NULL"} {
    set group [$group findMarkerCategory $net]
  }
  if {$group ne "NULL"} {
    foreach {kind name} {shapes "Unconnected shape" instances "Unconnected instance"} {
      set category [$group findMarkerCategory $name]
      if {$category ne "NULL"} {
        dict set faults $kind [$category getMarkerCount]
      }
    }
  }
  puts $report [format "grid %s %s unconnected_shapes %d unconnected_instances %d" $net $status \
    [dict get $faults shapes] [dict get $faults instances]]
}

# SOURCES
set points [dict create]
set file [open $::env(POWER_SOURCES)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*sources\.(\w+)\s*=} $line -> net]} {
    dict set points $net {}
  } elseif {[regexp {^\s*\[\s*"(\w+)"\s*,\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\]} $line -> layer x y]} {
    dict lappend points $net $layer $x $y
  }
}
close $file

# The analysis moves a source that misses the grid to its nearest node without a
# warning, so each point is looked up among its net's straps first. A point on a
# strap feeds a square as wide as that strap.
set supply 0.7
set fed [dict create]
foreach net $nets {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend straps [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  set volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set count 0
  set on_strap 0
  set sources [open $out/sources_$net.loc w]
  foreach {layer x y} [expr {[dict exists $points $net] ? [dict get $points $net] : {}}] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    foreach {strap_layer x0 y0 x1 y1} $straps {
      if {$strap_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}]
        incr on_strap
        break
      }
    }
    puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    incr count
  }
  close $sources
  dict set fed $net $count
  puts $report [format "sources %s points %d on_strap %d" $net $count $on_strap]
}

# SUPPLY AND SRAM POWER
# The slow Liberty is at 0.63 V, but the supply is 0.7 V at every corner, and cell
# currents are taken at that voltage.
set corner slow
set_pdnsim_net_voltage -net VDD -voltage $supply -corner $corner

# Sign-off adds the fixed SRAM power of the locked limits to what the SRAM's view
# gives. The setting replaces the computed power, so it is given the sum.
set file [open $::env(POWER_LIMITS)]
set found [regexp {macro_mw\.fakeram_256x128\s*=\s*([\d.]+)} [read $file] -> sram_mw]
close $file
if {!$found} {
  error "power_grid: $::env(POWER_LIMITS) gives no SRAM power"
}
set scene [sta::find_scene $corner]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  set computed [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  set_pdnsim_inst_power -inst $name -power [expr {$computed + $sram_mw / 1000.0}] -corner $corner
}

# DROP
foreach net $nets {
  set log ""
  if {[dict get $fed $net] == 0} {
    puts "power_grid: the power file gives no source on $net"
  } elseif {[catch {
    tee -variable log [list analyze_power_grid -net $net -corner $corner -vsrc $out/sources_$net.loc \
      -voltage_file $out/voltage_$net.csv -error_file $out/ir_$net.rpt]
  } message]} {
    puts "power_grid: $message"
  }
  if {[regexp {Total power\s*:\s*(\S+) W} $log -> watts]
      && [regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]} {
    puts $report [format "ir %s corner %s supply_v %.3f power_mw %.1f worst_mv %.1f worst_pct %.2f" \
      $net $corner $supply [expr {$watts * 1000}] [expr {$drop * 1000}] [expr {100 * $drop / $supply}]]
  } else {
    puts $report "ir $net failed"
  }
}

close $report
puts [exec cat $out/power.rpt]
