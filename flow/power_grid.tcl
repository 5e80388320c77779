set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# WORKLOAD ACTIVITY
# The trace is read and checked before the layout, so that a missing or broken file
# stops the run at once. Toggle counts and high time are kept for every bit under
# the design's scope, by its flat name (u_sweep.gen_slot[0].last_set_s[0]).
set activity $::env(POWER_ACTIVITY)
set scope [split $::env(POWER_ACTIVITY_SCOPE) /]
if {![file isfile $activity] || ![file readable $activity]} {
  error "power_grid: cannot read the activity file $activity"
}
set file [open $activity]
set lines [split [read $file] \n]
close $file

set units {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set header [join [lrange $lines 0 20] \n]
if {![regexp {\(SAIFILE} $header]
    || ![regexp {\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)} $header -> scale unit] || ![dict exists $units $unit]
    || ![regexp {\(DURATION\s+(\d+)\s*\)} $header -> duration] || $duration == 0} {
  error "power_grid: $activity is no SAIF file with a timescale and a duration"
}
set duration_s [expr {$duration * $scale * [dict get $units $unit]}]

# The SAIF reader takes a signal named like a keyword of the format (the parameter PORT
# of the lookup ports) for the keyword and stops, so the copy that it reads leaves such
# signals out. None of them is a pin of the netlist.
set keywords {SAIFILE SAIFVERSION DIRECTION DESIGN DATE VENDOR PROGRAM_NAME VERSION DIVIDER
  TIMESCALE DURATION INSTANCE NET PORT T0 T1 TX TZ TB TC IG}
file mkdir $::env(POWER_DIR)
set saif_copy $::env(POWER_DIR)/activity.saif
set copy [open $saif_copy w]
set toggles [dict create]
set stack {}
foreach line $lines {
  if {[regexp {^\s*\((\w+)\s+\(T0} $line -> name] && $name in $keywords} continue
  puts $copy $line
  set line [string trim $line]
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend stack $name
  } elseif {[regexp {^\((SAIFILE|NET)$} $line]} {
    lappend stack ""
  } elseif {$line eq ")"} {
    if {![llength $stack]} {
      error "power_grid: $activity closes more levels than it opens"
    }
    set stack [lrange $stack 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high count]} {
    set path [lsearch -all -inline -not -exact [lrange $stack 1 end] ""]
    if {[lrange $path 0 [llength $scope]-1] eq $scope} {
      set key [join [concat [lrange $path [llength $scope] end] [string map {\\[ [ \\] ]} $name]] .]
      dict set toggles $key [list $count $high]
    }
  }
}
close $copy
if {[llength $stack]} {
  error "power_grid: $activity ends inside [llength $stack] open levels"
}
if {![dict size $toggles]} {
  error "power_grid: $activity has no signal under [join $scope /]"
}
puts "power_grid: [dict size $toggles] bits under [join $scope /] in $activity, $duration $scale$unit"

# TYPICAL CORNER
# Sign-off takes the drop at the typical corner, so this session reads only that one.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

set layout $::env(POWER_LAYOUT)
read_db $layout
if {[file exists [file rootname $layout].spef]} {
  read_spef [file rootname $layout].spef
}
read_sdc $::env(SDC_FILE)

# CELL ACTIVITY
# Ports and any net that keeps its RTL name take the trace as it is read. Register
# outputs of the flat netlist are unnamed, so each flop takes the toggles of the RTL
# bit its instance is named after (u_arb0.fill_losses[0]$_SDFFE_PP0P_), and each SRAM
# output those of its model's port. The rest propagates from these and the clocks.
# The flops drive QN, the complement of the bit, so the duty is turned over.
tee -variable saif_log [list read_saif -scope [join $scope /] $saif_copy]
if {![regexp {Annotated (\d+) pin} $saif_log -> saif_pins]} {
  error "power_grid: the SAIF reader gave no count of annotated pins"
}

set period_s [expr {[sta::time_ui_sta [get_property [get_clocks clk] period]]}]
set cycles [expr {$duration_s / $period_s}]
set registers 0
set matched 0
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(S?DFF|SDF)} $master]} {
    incr registers
    regsub {\$_.*$} [string map {\\[ [ \\] ]} $name] "" bit
    if {![dict exists $toggles $bit]} continue
    lassign [dict get $toggles $bit] count high
    set pin [sta::find_pin $name/QN]
    if {$pin eq "NULL"} continue
    set_power_activity -pins $pin -activity [expr {$count / $cycles}] -clock clk \
      -duty [expr {1.0 - $high * $scale * [dict get $units $unit] / $duration_s}]
    incr matched
  } elseif {$master eq "fakeram_256x128"} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set bit $name.[[$iterm getMTerm] getName]
      if {![dict exists $toggles $bit]} continue
      lassign [dict get $toggles $bit] count high
      set_power_activity -pins [sta::find_pin $name/[[$iterm getMTerm] getName]] \
        -activity [expr {$count / $cycles}] -clock clk \
        -duty [expr {$high * $scale * [dict get $units $unit] / $duration_s}]
      incr macro_pins
    }
  }
}
report_activity_annotation
report_power

set share [expr {$registers ? 100.0 * $matched / $registers : 0.0}]
# Totals of the whole design come first and those of the macros fifth, four figures each.
set design_power [sta::design_power [sta::cmd_scene]]
set cell_w [expr {[lindex $design_power 3] - [lindex $design_power 19]}]
puts [format "power_grid: %d of %d registers from the trace (%.1f%%), %d SRAM outputs, %d pins read by name, cells %.1f mW" \
  $matched $registers $share $macro_pins $saif_pins [expr {1000 * $cell_w}]]
if {$share < $::env(POWER_ACTIVITY_MIN_PCT)} {
  error "power_grid: the trace sets only $share% of the registers, under $::env(POWER_ACTIVITY_MIN_PCT)%"
}

# SHEET RESISTANCE
# The platform gives resistance per um at the minimum width. Per square that is the
# figure times the width, and M8 and M9, which it leaves out, take M7's. Cuts are in ohms.
set tech [ord::get_db_tech]
foreach {layer per_um} {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311} {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
  [$tech findLayer $layer] setResistance [expr {$per_um * $width}]
}
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}

set out $::env(POWER_DIR)
file mkdir $out
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {VDD VSS}
set report [open $out/power.rpt w]
puts $report [format "activity %s registers %d matched %d pct %.1f saif_pins %d cells_mw %.1f" \
  [file tail $activity] $registers $matched $share $saif_pins [expr {1000 * $cell_w}]]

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
set corner [sta::cmd_scene]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Sign-off adds the fixed SRAM power of the locked limits to what the SRAM's view
# gives. The setting replaces the computed power, so it is given the sum.
set file [open $::env(POWER_LIMITS)]
set found [regexp {macro_mw\.fakeram_256x128\s*=\s*([\d.]+)} [read $file] -> sram_mw]
close $file
if {!$found} {
  error "power_grid: $::env(POWER_LIMITS) gives no SRAM power"
}
set scene $corner
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  set computed [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  set_pdnsim_inst_power -inst $name -power [expr {$computed + $sram_mw / 1000.0}]
}

# DROP
foreach net $nets {
  set log ""
  if {[dict get $fed $net] == 0} {
    puts "power_grid: the power file gives no source on $net"
  } elseif {[catch {
    tee -variable log [list analyze_power_grid -net $net -vsrc $out/sources_$net.loc \
      -voltage_file $out/voltage_$net.csv -error_file $out/ir_$net.rpt]
  } message]} {
    puts "power_grid: $message"
  }
  if {[regexp {Total power\s*:\s*(\S+) W} $log -> watts]
      && [regexp {Worstcase IR drop\s*:\s*(\S+) V} $log -> drop]} {
    puts $report [format "ir %s corner %s supply_v %.3f power_mw %.1f worst_mv %.1f worst_pct %.2f" \
      $net typical $supply [expr {$watts * 1000}] [expr {$drop * 1000}] [expr {100 * $drop / $supply}]]
  } else {
    puts $report "ir $net failed"
    continue
  }

  # Worst instance pin of the drop
  set worst {}
  set file [open $out/voltage_$net.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set lost [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![llength $worst] || $lost > [lindex $worst 0]} {
      set worst [list $lost $x $y $instance]
    }
  }
  close $file
  if {[llength $worst]} {
    puts $report [format "worst %s x %.3f y %.3f mv %.1f instance %s" $net {*}[lrange $worst 1 2] \
      [expr {1000 * [lindex $worst 0]}] [lindex $worst 3]]
  }
}

close $report
puts [exec cat $out/power.rpt]
