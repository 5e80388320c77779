source $::env(FLOW_DIR)/load.tcl
set start $::env(ECO_START_DIR)

# A0 DATABASE
# The SPEF is read before the SDC, because the port budgets count from the register
# nearest the mean clock arrival as timed when the SDC is read.
read_db $start/9_final.odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
read_spef $start/9_final.spef
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(ECO_OPT_CONFIG) ne ""} {
  set_opt_config {*}$::env(ECO_OPT_CONFIG)
}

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

# Limits are judged with scan_en free in both modes, as sign-off judges them.
proc limit_misses {file} {
  unset_case_analysis [get_ports scan_en]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2 > $file
  read_sdc $::env(SDC_FILE)
  set text [read [set channel [open $file]]]
  close $channel
  regexp -all {VIOLATED} $text
}

proc clock_pin {pin} {
  expr {[llength [get_property $pin clocks]] > 0}
}

# Writes the slack of each mode and corner and the limit misses as "STATE KEY VALUE"
# lines, and returns 1 if nothing misses.
proc report_state {state} {
  global reports
  set lines {}
  set met 1
  foreach sdc [list $::env(SCAN_SDC_FILE) $::env(SDC_FILE)] {
    read_sdc $sdc
    set mode [file rootname [file tail $sdc]]
    foreach scene {slow fast} {
      foreach {kind delay} {setup max hold min} {
        set slack [worst_slack $delay $scene]
        lappend lines "$state $mode/$scene/$kind [format %.2f $slack]"
        if {$slack < 0} { set met 0 }
      }
    }
  }
  set misses [limit_misses $reports/eco_limits_$state.rpt]
  lappend lines "$state limit_misses $misses"
  if {$misses} { set met 0 }
  set clock_misses 0
  set channel [open $reports/eco_limits_$state.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s.*VIOLATED} $line -> name] && [llength [set pin [get_pins -quiet [lookup_pin $name]]]] && [clock_pin $pin]} {
      incr clock_misses
    }
  }
  close $channel
  lappend lines "$state clock_limit_misses $clock_misses"
  if {$::port_skew_aim ne ""} {
    set skew [measure_port_skew]
    lappend lines "$state port_skew [format %.2f $skew]"
    if {$skew > $::port_skew_aim} { set met 0 }
  }
  set channel [open $reports/eco_figures.rpt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  return $met
}

proc lookup_pin {name} {
  string map {[ \\[ ] \\]} $name
}

# PORT REGISTER CLOCK
# Port budgets count from the mean clock arrival at the registers, and sign-off holds
# every port register within a share of the period of that mean. A stage may set
# ECO_PORT_SKEW_AIM (ps; unset in B0 and B1, which skip all of this): the state then
# reports the port registers' largest offset from the mean at the slow corner on the
# extracted wires, and a round grows the clock drivers of branches that arrive late,
# buffers along ECO_PORT_LADDER and clock gates along ECO_GATE_LADDER.
set port_skew_aim ""
if {[info exists ::env(ECO_PORT_SKEW_AIM)] && $::env(ECO_PORT_SKEW_AIM) ne ""} {
  set port_skew_aim $::env(ECO_PORT_SKEW_AIM)
  source $::env(FLOW_DIR)/sram_clock.tcl
  source $::env(FLOW_DIR)/clock_nets.tcl
  set port_pins [port_register_pins]
  puts "eco: [llength $port_pins] port registers, port skew aim $port_skew_aim ps"
}

# The clock drivers above a clock pin, from its own net's driver up to the clock port:
# buffers and inverters through their input, clock gates through their clock pin.
proc clock_drivers {iterm} {
  set drivers {}
  while {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    lappend drivers $driver
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} { set iterm [$driver findITerm CLK] }
  }
  return $drivers
}

# A clock driver grows one size when every register below it is a port register that
# arrives after the mean (and no SRAM is below it), and their mean offset is over the aim. Speeding such a branch
# moves no register below it early, and the mean of all registers hardly moves. The
# threshold flavour stays. Returns the number of drivers resized.
proc grow_late_port_branches {ladder gate_ladder} {
  global port_offset
  set block [ord::get_db_block]
  array set below {}
  array set late {}
  array set offset_sum {}
  set port_regs {}
  # Names are compared without escapes, which the timer and the database write apart.
  foreach key [array names port_offset] {
    dict set port_regs [string map {\\ ""} [regsub {/[^/]*$} $key ""]] $port_offset($key)
  }
  # The SRAMs' clock pins count as sinks below a driver too, never as late ones.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set is_late [expr {[dict exists $port_regs $name] && [dict get $port_regs $name] > 0}]
    foreach driver [clock_drivers $iterm] {
      set key [$driver getName]
      incr below($key)
      if {$is_late} {
        incr late($key)
        set offset_sum($key) [expr {[dict get $port_regs $name] + ([info exists offset_sum($key)] ? $offset_sum($key) : 0.0)}]
      }
    }
  }
  set resized 0
  foreach key [array names late] {
    if {$late($key) != $below($key) || $offset_sum($key) / $late($key) <= $::port_skew_aim} continue
    set driver [$block findInst $key]
    set master [[$driver getMaster] getName]
    set sizes [expr {[string match ICG* $master] ? $gate_ladder : $ladder}]
    if {![regexp {^(.*)(_ASAP7_75t_\w+)$} $master -> size flavour] || [set step [lsearch $sizes $size]] < 0} {
      puts "eco: late port branch under $key, whose driver $master cannot be resized"
      continue
    }
    if {$step == [llength $sizes] - 1} {
      puts "eco: late port branch under $key, with its driver at the largest size"
      continue
    }
    replace_cell [get_cells [lookup_pin $key]] [lindex $sizes [expr {$step + 1}]]$flavour
    incr resized
  }
  return $resized
}

file delete $reports/eco_figures.rpt
report_state before

# CELLS AND CONNECTIONS
# Fillers and taps are left out of every count; fillers are placed anew in each round.
proc physical {inst} {
  expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}
}

proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $pins
}

# Fills the array named by the argument with each cell's master, place and connections.
proc take_cells {name} {
  upvar $name cells
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical $inst]} continue
    set cells([$inst getName]) [list [[$inst getMaster] getName] [list {*}[$inst getLocation] [$inst getOrient]] \
      [connections $inst]]
  }
}

# Compares the cells with an earlier take. Returns a dict with the counts of added,
# resized, moved and removed cells, the cells added or resized, and the nets touched:
# every net of a cell that was added, resized or moved, and the old and new net of each
# pin whose connection changed.
proc compare_cells {name {listing ""}} {
  upvar $name before
  set block [ord::get_db_block]
  set result [dict create added 0 resized 0 moved 0 removed 0 changed {} nets {}]
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[physical $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pins [connections $inst]
    set kinds {}
    if {![info exists before($name)]} {
      lappend kinds added
    } else {
      dict set seen $name 1
      lassign $before($name) old_master old_place old_pins
      if {$old_master ne $master} { lappend kinds resized }
      if {$old_place ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend kinds moved }
      if {![llength $kinds]} {
        foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
          foreach side [list $old_pins $pins] {
            if {[dict exists $side $pin] && (![dict exists $old_pins $pin] || ![dict exists $pins $pin] ||
                [dict get $old_pins $pin] ne [dict get $pins $pin])} {
              dict set result nets [dict get $side $pin] 1
            }
          }
        }
        continue
      }
    }
    foreach kind $kinds { dict incr result $kind }
    if {"added" in $kinds || "resized" in $kinds} { dict lappend result changed $inst }
    foreach net [dict values $pins] { dict set result nets $net 1 }
    if {$listing ne ""} { puts $listing "$name $master [join $kinds ,]" }
  }
  foreach name [array names before] {
    if {[dict exists $seen $name]} continue
    dict incr result removed
    foreach net [dict values [lindex $before($name) 2]] { dict set result nets $net 1 }
    if {$listing ne ""} { puts $listing "$name [lindex $before($name) 0] removed" }
  }
  dict set result nets [dict keys [dict get $result nets]]
  return $result
}

take_cells a0_cells

# ROUNDS
# A round repairs on the parasitics at hand, routes what it touched and extracts again.
# Another round follows while a limit or slack still misses.
set ladder [lmap cell $::env(CTS_BUF_LIST) { regsub {_ASAP7_75t_\w+$} $cell "" }]
# A stage may also let clock gates grow, along ECO_GATE_LADDER (empty in B0, which
# resizes clock buffers alone).
set gate_ladder {}
if {[info exists ::env(ECO_GATE_LADDER)]} {
  set gate_ladder $::env(ECO_GATE_LADDER)
}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  array unset round_cells
  take_cells round_cells
  remove_fillers
  global_route -start_incremental

  # LATE PORT BRANCHES
  # The offsets are those of the last state reported, on the wires extracted last.
  if {$port_skew_aim ne ""} {
    puts "eco: round $round, [grow_late_port_branches $::env(ECO_PORT_LADDER) $gate_ladder] clock drivers of late port branches resized"
  }

  # CLOCK PATH SLEW
  # Clock buffers may only be resized. A clock net with a pin over the aim has its buffer
  # driver moved one size up the tree's list, with the same threshold flavour, and the
  # next pass sees the larger input on the net above.
  for {set pass 0} {$pass < 3} {incr pass} {
    set resized 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver ""
      set over 0
      foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [lookup_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        if {![llength $pin]} continue
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_AIM)} { set over 1 }
      }
      if {!$over || $driver eq ""} continue
      set master [[$driver getMaster] getName]
      set sizes [expr {[string match ICG* $master] ? $gate_ladder : $ladder}]
      if {![regexp {^(.*)(_ASAP7_75t_\w+)$} $master -> size flavour] || [set step [lsearch $sizes $size]] < 0} {
        puts "eco: clock net [$net getName] is over the aim, but its driver $master cannot be resized"
        continue
      }
      if {$step == [llength $sizes] - 1} {
        puts "eco: clock net [$net getName] is over the aim with its driver at the largest size"
        continue
      }
      replace_cell [get_cells [lookup_pin [$driver getName]]] [lindex $sizes [expr {$step + 1}]]$flavour
      incr resized
    }
    puts "eco: round $round, clock pass $pass, $resized clock buffers resized"
    if {!$resized} break
  }

  # DATA PATH SLEW
  # Clock nets are kept from the repairs, which could otherwise buffer them.
  set clock_nets [lmap net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    get_nets [lookup_pin [$net getName]]
  }]
  set_dont_touch $clock_nets
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  read_sdc $::env(SDC_FILE)

  # HOLD AND SETUP
  # The functional SDC holds scan_en low, which leaves the shift paths into SI untimed, so
  # each mode is repaired under its own constraints. A mode is repaired only where it
  # misses its margin: the repair would otherwise pad ends that meet hold narrowly, at a
  # cost in setup.
  foreach sdc [list $::env(SDC_FILE) $::env(SCAN_SDC_FILE)] {
    read_sdc $sdc
    if {min([worst_slack min fast], [worst_slack min slow]) < $::env(ECO_HOLD_MARGIN)} {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
    }
    if {[worst_slack max slow] < $::env(ECO_SETUP_MARGIN)} {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
    }
  }
  read_sdc $::env(SDC_FILE)

  # Hold buffers can load nets past the slew limit again.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  read_sdc $::env(SDC_FILE)
  unset_dont_touch $clock_nets

  # LEGALIZATION
  # Only the cells that this round added or resized may move: every other placed cell is
  # locked while the placer runs and placed again after it.
  set changes [compare_cells round_cells]
  set locked {}
  foreach inst [$block getInsts] {
    if {[physical $inst] || [$inst getPlacementStatus] ne "PLACED" || $inst in [dict get $changes changed]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # WIRES OF TOUCHED NETS
  set changes [compare_cells round_cells]
  foreach name [dict get $changes nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round, [dict get $changes added] cells added, [dict get $changes resized] resized,\
    [dict get $changes moved] moved, [dict get $changes removed] removed, [llength [dict get $changes nets]] nets to route again"

  # ROUTING
  global_route -end_incremental -verbose -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 {*}$::env(DETAILED_ROUTE_ARGS)
  set channel [open $reports/route_drc.rpt]
  set drc [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  set channel [open $reports/eco_figures.rpt a]
  puts $channel "round$round route_drc $drc"
  close $channel

  # FILL
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Extraction drops the router's patches, so the routed design is written before it.
  write_db $results/9_final.odb
  write_def $results/9_final.def
  write_verilog $results/9_final.v

  # EXTRACTION
  extract_for_timing $results/9_final.spef
  read_sdc $::env(SDC_FILE)
  if {[report_state round$round]} break
  if {$round < $::env(ECO_ROUNDS)} {
    remove_fillers
  }
}

# CHECKS
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "eco: $antennas antenna violations"
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/eco_grid_$net.rpt
}
set listing [open $reports/eco_changes.rpt w]
set changes [compare_cells a0_cells $listing]
close $listing
set channel [open $reports/eco_figures.rpt a]
foreach kind {added resized moved removed} {
  puts $channel "eco cells_$kind [dict get $changes $kind]"
}
puts $channel "eco nets_touched [llength [dict get $changes nets]]"
puts $channel "eco rounds [expr {min($round, $::env(ECO_ROUNDS))}]"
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
report_design_area > $reports/eco_area.rpt

write_sdc $results/9_final.sdc
