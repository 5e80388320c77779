# Clock pins of the registers that ports reach or are reached from, by clock
proc port_register_pins {} {
  set pins {}
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk rst_n ring_rst_n scan_en}} { lappend inputs $port }
  }
  foreach pin [get_pins -quiet [get_fanout -from $inputs -endpoints_only -flat]] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
  }
  set unique [dict create]
  foreach pin $pins {
    # Clock gates end port paths too, but only registers count.
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set unique [get_full_name $pin] $pin
  }
  return [dict values $unique]
}

# Fills port_offset(PIN) with each port register's arrival less the mean arrival at all
# registers of its clock, at the slow corner, and returns the largest offset in ps.
proc measure_port_skew {} {
  global port_offset
  array unset port_offset
  set block [ord::get_db_block]
  foreach clock {clk ring_clk} { set sum($clock) 0.0; set count($clock) 0 }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {!([string match SDF* $master] || [string match DFF* $master])} continue
    set pin [pin_of $inst CLK]
    lassign [clock_arrival $pin slow] clock arrival
    set sum($clock) [expr {$sum($clock) + $arrival}]
    incr count($clock)
  }
  set worst 0.0
  foreach pin $::port_pins {
    lassign [clock_arrival $pin slow] clock arrival
    set offset [expr {$arrival - $sum($clock) / $count($clock)}]
    set port_offset([get_full_name $pin]) $offset
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "port clock: no rising clock arrival at [get_full_name $pin]"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# The tree builder leaves a few wide nets over the slew aim, and no repair touches clock
# nets. Slow nets whose loads spread over more than one 40 um tile get a buffer for each
# tile, of the tree's middle size, so that the driver sees a small load. Otherwise a driver too weak for its wire, such as an ICGx1 far from
# its tree, gets a strong buffer beside it, or the loads over the aim get one at their centre.
proc split_slow_clock_nets {{tile 40.0}} {
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set splits 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    # A clock port drives its root buffer through the chip's buffer, so a root buffer
    # placed far from the port gets a strong buffer at the port.
    if {$driver eq "" && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set port [get_ports [[lindex [$net getBTerms] 0] getName]]
      if {![llength [get_property $port clocks]]} continue
      set slow 0
      foreach iterm $loads {
        if {[get_property [pin_of [$iterm getInst] [[$iterm getMTerm] getName]] slew_max] > $::env(CLOCK_SLEW_LIMIT)} { set slow 1 }
      }
      if {!$slow} continue
      set box [[lindex [$net getBTerms] 0] getBBox]
      set core [ord::get_db_core]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
      insert_buffer -net [get_nets -of_objects $port] -buffer_cell $::env(CTS_ROOT_BUF) \
        -buffer_name clock_split -net_name clock_split -location [list [expr {$x / $micron}] [expr {$y / $micron}]]
      incr splits
      continue
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]} continue
    set driver_pin [pin_of [$driver getInst] [[$driver getMTerm] getName]]
    if {![llength [get_property $driver_pin clocks]]} continue
    # Loads spread over more than a tile get a buffer for each tile they stand in.
    set tiles [dict create]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] load_x load_y
      dict lappend tiles [list [expr {int($load_x / $micron / $tile)}] [expr {int($load_y / $micron / $tile)}]] $iterm
    }
    set slow [expr {[get_property $driver_pin slew_max] > $::env(CLOCK_SLEW_LIMIT)}]
    foreach iterm $loads {
      if {[get_property [pin_of [$iterm getInst] [[$iterm getMTerm] getName]] slew_max] > $::env(CLOCK_SLEW_LIMIT)} { set slow 1 }
    }
    if {$slow && [dict size $tiles] > 1} {
      dict for {key group} $tiles {
        set pins {}
        set x 0
        set y 0
        foreach iterm $group {
          lappend pins [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
          lassign [[$iterm getInst] getLocation] load_x load_y
          incr x $load_x
          incr y $load_y
        }
        insert_buffer -load_pins $pins -buffer_cell [lindex $::env(CTS_BUF_LIST) 1] -buffer_name clock_split -net_name clock_split \
          -location [list [expr {$x / [llength $group] / $micron}] [expr {$y / [llength $group] / $micron}]]
      }
      incr splits
      continue
    }
    if {[get_property $driver_pin slew_max] > $::env(CLOCK_SLEW_LIMIT)} {
      lassign [[$driver getInst] getLocation] x y
      insert_buffer -net [get_nets -of_objects $driver_pin] -buffer_cell $::env(CTS_ROOT_BUF) \
        -buffer_name clock_split -net_name clock_split -location [list [expr {$x / $micron}] [expr {$y / $micron}]]
      incr splits
      continue
    }
    set far {}
    set x 0
    set y 0
    foreach iterm $loads {
      set pin [pin_of [$iterm getInst] [[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} continue
      lappend far $pin
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    if {![llength $far]} continue
    insert_buffer -load_pins $far -buffer_cell $::env(CTS_ROOT_BUF) -buffer_name clock_split -net_name clock_split \
      -location [list [expr {$x / [llength $far] / $micron}] [expr {$y / [llength $far] / $micron}]]
    incr splits
  }
  puts "clock tree: $splits clock nets split"
}
