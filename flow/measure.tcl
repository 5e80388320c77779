source $::env(FLOW_DIR)/load.tcl

# DESIGN
read_db $results/9_final.odb
read_spef $results/9_final.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_masters [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getMaster] getName
}]]

set report_file $reports/measure.rpt
set report [open $report_file.new w]
puts $report "# $results/9_final.odb with $results/9_final.spef, times in ps, areas in um2"

proc figure {key value args} {
  puts $::report [string trimright "$key $value [join $args]"]
}

# Mean of the early and late arrival of the clock's rising edge at a pin
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "measure: no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# Greatest late slew of either edge at a pin or port
proc worst_slew {pin scene} {
  with_output_to_variable text [list report_slews -scenes $scene -digits 3 $pin]
  set late [regexp -all -inline {:[0-9.]+} $text]
  if {![llength $late]} {
    error "measure: no slew at [get_full_name $pin]"
  }
  tcl::mathfunc::max {*}[string map {: ""} $late]
}

# The worst slew at a scene over many pins, with its pin and the count above the limit.
# A pin's slew_max property is its greatest slew at either corner, which bounds the slew
# at each, so only pins whose bound could still count are timed one by one.
proc worst_over {pins scene limit} {
  set bounds [lsort -real -decreasing -index 0 [lmap pin $pins { list [get_property $pin slew_max] $pin }]]
  set worst 0.0
  set where ""
  set over 0
  foreach entry $bounds {
    lassign $entry bound pin
    if {$bound <= $worst && $bound <= $limit} break
    set slew [worst_slew $pin $scene]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  list $worst $where $over
}

proc lookup_name {name} {
  string map {[ \\[ ] \\]} $name
}

# CELLS
set flavours {R 0 L 0 SL 0}
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "measure: [$master getName] has no threshold flavour"
  }
  dict incr flavours $flavour
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]

  # Hold repair names its buffers hold<N>, so an instance of that name that is no buffer
  # means the naming has changed and the count would be wrong.
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    if {![get_property [get_cells [$inst getName]] is_buffer]} {
      error "measure: [$inst getName] ([$master getName]) is named as a hold buffer but is none"
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
figure cells $cells
dict for {flavour count} $flavours {
  figure cells/$flavour $count
}
figure slvt_share [format %.2f [expr {100.0 * [dict get $flavours SL] / $cells}]] %
figure cell_area [format %.2f $cell_area]
figure hold_buffers $hold_count {*}[lmap {name count} $hold_masters { list $name=$count }]
figure hold_buffer_cell_area [format %.2f $hold_area]
figure hold_buffer_area [format %.2f [expr {100.0 * $hold_area / $cell_area}]] %

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "measure: no parasitic annotation summary"
}
figure unannotated_drivers $unannotated

# MACRO CROSSINGS
# A wire that only reaches an SRAM pin ends at the outline's edge, so a segment counts as
# crossing only where its centre line runs at least 1 um inside the outline.
set reach $dbu
set outlines [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set crossing {}
set crossing_layers {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} continue
  set box [$wire getBBox]
  set near [lmap outline $outlines {
    lassign $outline x0 y0 x1 y1
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set outline
  }]
  if {![llength $near]} continue
  set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "signal"}]
  set name [$net getName]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set sx0 [$shape xMin]
    set sy0 [$shape yMin]
    set sx1 [$shape xMax]
    set sy1 [$shape yMax]
    foreach outline $near {
      lassign $outline x0 y0 x1 y1
      if {$sx1 - $sx0 >= $sy1 - $sy0} {
        set middle [expr {($sy0 + $sy1) / 2.0}]
        set inside [expr {min($sx1, $x1) - max($sx0, $x0)}]
        if {$middle <= $y0 || $middle >= $y1} continue
      } else {
        set middle [expr {($sx0 + $sx1) / 2.0}]
        set inside [expr {min($sy1, $y1) - max($sy0, $y0)}]
        if {$middle <= $x0 || $middle >= $x1} continue
      }
      if {$inside < $reach} continue
      set length [expr {double($inside) / $dbu}]
      if {[dict exists $crossing $kind $name]} {
        set length [expr {$length + [dict get $crossing $kind $name]}]
      }
      dict set crossing $kind $name $length
      dict lappend crossing_layers $name [[$shape getTechLayer] getName]
    }
  }
}

# CLOCKS
# Arrivals are midway between early and late, as the flow's SRAM clock check takes them.
proc measure_clocks {mode} {
  global reports

  # The clock-path limit as the timer holds it, read back from the constraints it writes
  write_sdc $reports/written_$mode.sdc
  set limits {}
  set sdc [open $reports/written_$mode.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_max_transition .*-clock_path ([0-9.]+) .*\[get_clocks \{?([^\]\}]*)\}?\]} $line -> limit names]} {
      foreach name $names {
        dict set limits $name [expr {[dict exists $limits $name] ? min($limit, [dict get $limits $name]) : $limit}]
      }
    }
  }
  close $sdc

  set network {}
  foreach pin [concat [get_pins *] [get_ports *]] {
    foreach clock [get_property $pin clocks] {
      dict lappend network [get_name $clock] $pin
    }
  }

  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    figure $mode/$clock/clock_path_limit [expr {[dict exists $limits $clock] ? [format %g [dict get $limits $clock]] : "none"}]
    set registers {}
    set srams {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} {
        lappend srams $pin
      } else {
        lappend registers $pin
      }
    }

    foreach scene {slow fast} {
      set at $mode/$scene/$clock
      foreach {kind pins} [list register $registers sram $srams] {
        figure $at/${kind}s [llength $pins]
        if {![llength $pins]} continue
        set times [lmap pin $pins { rising_arrival $pin $clock $scene }]
        set order [lsort -real -indices $times]
        set first [lindex $order 0]
        set last [lindex $order end]
        figure $at/${kind}_min [format %.2f [lindex $times $first]] [get_full_name [lindex $pins $first]]
        figure $at/${kind}_max [format %.2f [lindex $times $last]] [get_full_name [lindex $pins $last]]
        figure $at/${kind}_mean [format %.2f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        figure $at/${kind}_skew [format %.2f [expr {[lindex $times $last] - [lindex $times $first]}]]
        foreach pin $pins time $times {
          set arrival($scene,$clock,[get_full_name $pin]) $time
        }
      }

      set limit [expr {[dict exists $limits $clock] ? [dict get $limits $clock] : "Inf"}]
      lassign [worst_over [dict get $network $clock] $scene $limit] worst where over
      figure $at/clock_path_slew [format %.2f $worst] $where
      figure $at/clock_path_over [expr {[dict exists $limits $clock] ? $over : "none"}]
    }
  }

  # SRAM clock advance over the registers of its own bank
  foreach scene {slow fast} {
    set banks {}
    set advances {}
    foreach key [array names arrival $scene,clk,*] {
      set name [lindex [split $key ,] end]
      if {[regexp {^u_bank(\d)[./]} $name -> bank] && ![string match */clk $name]} {
        dict lappend banks $bank $arrival($key)
      }
    }
    foreach key [lsort [array names arrival $scene,clk,*/clk]] {
      set name [lindex [split $key ,] end]
      if {![regexp {^u_bank(\d)[./]} $name -> bank] || ![dict exists $banks $bank]} {
        error "measure: no registers of the bank of $name"
      }
      set times [dict get $banks $bank]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend advances [list [expr {$mean - $arrival($key)}] [file dirname $name]]
    }
    if {![llength $advances]} {
      error "measure: no SRAM clock pins on clk"
    }
    set advances [lsort -real -index 0 $advances]
    figure $mode/$scene/sram_advance_min [format %.2f [lindex $advances 0 0]] [lindex $advances 0 1]
    figure $mode/$scene/sram_advance_max [format %.2f [lindex $advances end 0]] [lindex $advances end 1]
    foreach advance [lsort -index 1 $advances] {
      figure $mode/$scene/sram_advance/[lindex $advance 1] [format %.2f [lindex $advance 0]]
    }
  }
}

# FUNCTION MODE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set mode [file rootname [file tail $::env(SDC_FILE)]]
measure_clocks $mode

# Slews between B0's clock limit and the design's, and hold endpoints with little margin
# left for B0's changes (Design Review, row 9)
set band {90 120}
set listed 10
set banded {}
set above 0
foreach pin [concat [get_pins *] [get_ports *]] {
  if {[get_property $pin slew_max] < [lindex $band 0]} continue
  set slew [worst_slew $pin slow]
  if {$slew > [lindex $band 1]} {
    incr above
  } elseif {$slew >= [lindex $band 0]} {
    lappend banded [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
}
set banded [lsort -real -decreasing -index 0 $banded]
figure $mode/slow/slew_90_120 [llength $banded]
figure $mode/slow/slew_90_120_nets [llength [lsort -unique [lmap entry $banded { lindex $entry 2 }]]]
figure $mode/slow/slew_over_120 $above
set rank 0
foreach entry [lrange $banded 0 [expr {$listed - 1}]] {
  lassign $entry slew pin net
  figure $mode/slow/slew_90_120/[incr rank] [format %.2f $slew] $pin $net
}

foreach scene {slow fast} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max 10 -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set pin [get_full_name [get_property $end endpoint]]
    if {$slack < 10 && ![dict exists $ends $pin]} {
      dict set ends $pin $slack
    }
  }
  figure $mode/$scene/hold_under_10 [dict size $ends]
  set rank 0
  foreach {pin slack} [lrange $ends 0 [expr {2 * $listed - 1}]] {
    figure $mode/$scene/hold_under_10/[incr rank] [format %.2f $slack] $pin
  }
}

# Nets over the SRAMs, where no buffer can be placed (Design Review, row 11). Clock nets
# are listed apart, as the clock-path limit already holds them.
foreach kind {signal clock} {
  set suffix [expr {$kind eq "clock" ? "_clock" : ""}]
  set crossings {}
  dict for {name length} [expr {[dict exists $crossing $kind] ? [dict get $crossing $kind] : {}}] {
    set net [get_nets [lookup_name $name]]
    if {![llength $net]} {
      error "measure: timing has no net $name"
    }
    set pins [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { worst_slew $pin slow }]]
    lappend crossings [list $slew $name $length [lsort -unique [dict get $crossing_layers $name]]]
  }
  set crossings [lsort -real -decreasing -index 0 $crossings]
  figure macro_crossings$suffix [llength $crossings]
  if {[llength $crossings]} {
    figure macro_crossing${suffix}_slew [format %.2f [lindex $crossings 0 0]] [lindex $crossings 0 1]
  } else {
    figure macro_crossing${suffix}_slew none
  }
  set rank 0
  foreach entry $crossings {
    lassign $entry slew name length layers
    figure macro_crossing$suffix/[incr rank] [format %.2f $slew] $name [format %.1f $length]um [join $layers ,]
  }
}

# SHIFT MODE
# The shift constraints are read over the functional ones, as the final stage does, so a
# setting that only the functional SDC makes would carry over.
read_sdc $::env(SCAN_SDC_FILE)
measure_clocks [file rootname [file tail $::env(SCAN_SDC_FILE)]]

close $report
file rename -force $report_file.new $report_file
puts "measure: wrote $report_file"
