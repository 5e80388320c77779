set platform $::env(PLATFORM_DIR)
set layout $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view $::env(VIEW)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# The cells' Liberty of one process corner (SS, TT or FF), with the SRAM's typical view
proc read_corner {tag args} {
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$args $::platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty {*}$args $::platform/lib/NLDM/fakeram_256x128.lib
}

# The routed design with its extracted wires and a mode's constraints, behind the tree
proc read_timed_layout {sdc} {
  read_db $::layout/9_final.odb
  read_spef $::views/$::design.spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# REFERENCE TIMING
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_number {value} {
  if {![string is double -strict $value]} {
    error "views: '$value' is not a number"
  }
  return [format %.4f $value]
}

# A dict of {name value ...} as a JSON object; values are already JSON.
proc json_object {pairs} {
  set items {}
  foreach {name value} $pairs {
    lappend items "[json_string $name]: $value"
  }
  return "\{[join $items {, }]\}"
}

# The clock uncertainty of a clock for setup or hold, as the constraints set it: read from
# the constraints that the session writes back, where every line names its clocks.
proc clock_uncertainty_of {clock check} {
  if {![info exists ::uncertainty_lines]} {
    set file [file join $::env(VIEWS_WORK) reference_[pid].sdc]
    write_sdc -no_timestamp $file
    set in [open $file]
    set ::uncertainty_lines [lsearch -all -inline [split [read $in] "\n"] set_clock_uncertainty*]
    close $in
    file delete $file
  }
  set value 0
  foreach line $::uncertainty_lines {
    # Clocks stand as names, or as [get_clocks {names}].
    if {![regexp {^set_clock_uncertainty\s+(-setup|-hold)?\s*([-0-9.e]+)\s+(.+?)\s*$} \
            $line -> which amount target]} {
      error "views: cannot read '$line'"
    }
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $target]} {
      set names $target
    } elseif {![regexp {^\[get_clocks \{?([^\]\}]*)\}?\]$} $target -> names]} {
      error "views: cannot read the clocks of '$line'"
    }
    if {$which ne "" && $which ne "-$check"} { continue }
    if {[lsearch -exact $names $clock] >= 0} {
      set value $amount
    }
  }
  return $value
}

# Setup and hold at an input, clock-to-output at an output, for one clock and one edge of
# the port. An empty string where the clock has no such path.
proc port_path_time {port clock check rf} {
  set clock_object [get_clocks $clock]
  set period [get_property $clock_object period]
  switch $check {
    setup - hold {
      set path_delay [expr {$check eq "setup" ? "max" : "min"}]
      set ends [find_timing_paths -${rf}_from $port -to $clock_object -path_delay $path_delay]
      if {[llength $ends] == 0} { return "" }
      set end [lindex $ends 0]
      # A path from a port that no clock launches (a reset under a maximum delay) has a
      # budget of its own, not a requirement against the clock's edge.
      if {[get_property $end startpoint_clock] eq ""} { return unclocked }
      set slack [get_property $end slack]
      set points [get_property $end points]
      set port_arrival [get_property [lindex $points 0] arrival]
      # The latest (setup) or earliest (hold) arrival at the port that meets the check,
      # against the capture edge, without the clock uncertainty.
      if {$check eq "setup"} {
        return [expr {$period - ($port_arrival + $slack) - $::view_setup_uncertainty($clock)}]
      }
      return [expr {($port_arrival - $slack) - $::view_hold_uncertainty($clock)}]
    }
    late - early {
      set path_delay [expr {$check eq "late" ? "max" : "min"}]
      set ends [find_timing_paths -from $clock_object -${rf}_to $port -path_delay $path_delay]
      if {[llength $ends] == 0} { return "" }
      set points [get_property [lindex $ends 0] points]
      return [get_property [lindex $points end] arrival]
    }
  }
}

proc write_reference_timing {corner transition file} {
  set clocks {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
    # The uncertainty as the constraints give it, read from a check on a register.
    set ::view_setup_uncertainty($name) [clock_uncertainty_of $name setup]
    set ::view_hold_uncertainty($name) [clock_uncertainty_of $name hold]
  }

  set clock_items {}
  foreach name $clocks {
    set clock [get_clocks $name]
    # Earliest and latest clock arrival at a register or SRAM clock pin, with the derates.
    set latest {rise -1e9 fall -1e9}
    set earliest {rise 1e9 fall 1e9}
    set pins [all_registers -clock_pins -clock $clock]
    if {[llength $pins] == 0} {
      error "views: clock $name reaches no register"
    }
    # The edge's own time, at the clock's source, is taken off.
    set source [get_property $clock sources]
    if {[llength $source] != 1} {
      error "views: clock $name has [llength $source] sources"
    }
    foreach rf {rise fall} {
      set edge($rf) [get_property $source arrival_max_$rf]
      if {$edge($rf) != [get_property $source arrival_min_$rf]} {
        error "views: clock $name has a source latency at its port"
      }
    }
    foreach pin $pins {
      foreach rf {rise fall} {
        set late [expr {[get_property $pin arrival_max_$rf] - $edge($rf)}]
        set early [expr {[get_property $pin arrival_min_$rf] - $edge($rf)}]
        if {$late > [dict get $latest $rf]} { dict set latest $rf $late }
        if {$early < [dict get $earliest $rf]} { dict set earliest $rf $early }
      }
    }
    lappend clock_items $name [json_object [list \
      period [json_number [get_property $clock period]] \
      port [json_string [get_full_name [get_property $clock sources]]] \
      setup_uncertainty [json_number $::view_setup_uncertainty($name)] \
      hold_uncertainty [json_number $::view_hold_uncertainty($name)] \
      registers [llength $pins] \
      tree_late [json_object [list rise [json_number [dict get $latest rise]] fall [json_number [dict get $latest fall]]]] \
      tree_early [json_object [list rise [json_number [dict get $earliest rise]] fall [json_number [dict get $earliest fall]]]]]]
  }

  set port_items {}
  set port_names {}
  foreach object [concat [all_inputs] [all_outputs]] {
    lappend port_names [get_full_name $object]
  }
  foreach port [lsort -dictionary $port_names] {
    if {[lsearch -exact $clock_ports $port] >= 0} { continue }
    set object [get_ports $port]
    set direction [get_property $object direction]
    set checks [expr {$direction eq "input" ? {setup hold} : {late early}}]
    set clock_entries {}
    foreach name $clocks {
      set check_entries {}
      foreach check $checks {
        set edges {}
        foreach rf {rise fall} {
          set value [port_path_time $object $name $check $rf]
          if {$value eq "unclocked"} {
            lappend edges $rf [json_string unclocked]
          } elseif {$value ne ""} {
            lappend edges $rf [json_number $value]
          }
        }
        if {[llength $edges]} { lappend check_entries $check [json_object $edges] }
      }
      if {[llength $check_entries]} { lappend clock_entries $name [json_object $check_entries] }
    }
    lappend port_items $port [json_object [list direction [json_string $direction] \
      clocks [json_object $clock_entries]]]
  }

  set out [open $file w]
  puts $out [json_object [list corner [json_string $corner] \
    design [json_string $::design] \
    transition [json_number $transition] \
    clocks [json_object $clock_items] \
    ports [json_object $port_items]]]
  close $out
  puts "views: reference timing of [expr {[llength $port_items] / 2}] ports at $corner, $transition ps at the ports, in $file"
}

switch $view {
  abstract {
    read_db $layout/9_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v

    # The platform's extraction rules hold one process model, so one SPEF serves every corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef
  }
  timing {
    # Only this corner's libraries are loaded. With two corners in one session the fast view
    # can take the slow corner's clock-to-output, which hides hold misses at the top.
    # The model is written as it comes; the derates of the clock-to-output and clock-tree
    # arcs are added after it (see the rule of the views).
    set corner $::env(VIEW_CORNER)
    read_corner [string toupper $corner]
    read_timed_layout $::env(VIEW_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
  }
  reference {
    # The block's own timing of every port path at one corner, in the session the timing
    # view is written in: same libraries, wires and constraints. Clock uncertainty is taken
    # out, since the chip applies its own. Times in ps, relative to the clock's edges.
    set corner $::env(VIEW_CORNER)
    read_corner [string toupper $corner]
    read_timed_layout $::env(VIEW_SDC)
    write_reference_timing $corner 0 $::env(VIEW_JSON)

    # The views' setup and hold arcs are aligned with the first file, so the check also
    # compares them with a second, taken with every port at a transition that the alignment
    # does not use, clocks included.
    set transition $::env(VIEW_TRANSITION)
    set_input_transition $transition [all_inputs]
    write_reference_timing $corner $transition $::env(VIEW_JSON_DRIVEN)
  }
  constraints {
    # Port budgets refer to the register nearest the mean clock arrival at the slow and the
    # fast corner, as in the layout flow, so both are loaded before the mode's SDC is read.
    define_corners slow fast
    read_corner SS -corner slow
    read_corner FF -corner fast
    read_timed_layout $::env(VIEW_SDC)
    write_sdc $views/${design}_$::env(VIEW_MODE).sdc
  }
  default {
    error "views: no view named $view"
  }
}
