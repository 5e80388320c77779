# Mean of the early and late arrival of the rising clock at a pin, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\((clk|ring_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "sram clock: no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# A pin by its instance's name, which can hold brackets
proc pin_of {inst term} {
  get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$term"
}

# Fills sram_advance(NAME,slow|fast) and returns the SRAMs that break the limits. The
# wires are estimated from the placement or the global routes, or taken as extracted.
proc measure_sram_clock {wires} {
  global sram_advance sram_leaf
  set block [ord::get_db_block]
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  foreach bank {0 1 2 3} {
    set registers [lmap inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp "^u_bank$bank\[./\]" [$inst getName]] || !([string match SDF* $master] || [string match DFF* $master])} continue
      pin_of $inst CLK
    }]
    foreach scene {slow fast} {
      set sum 0.0
      foreach pin $registers { set sum [expr {$sum + [rise_arrival $pin $scene]}] }
      set latency($bank,$scene) [expr {$sum / [llength $registers]}]
    }
  }
  set broken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    regexp {u_bank(\d)} $name -> bank
    foreach scene {slow fast} {
      set sram_advance($name,$scene) [expr {$latency($bank,$scene) - [rise_arrival [pin_of $inst clk] $scene]}]
    }
    set net [[$inst findITerm clk] getNet]
    set sram_leaf($name) [expr {[llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]] == 1}]
    if {$sram_advance($name,fast) < $::env(SRAM_CLOCK_ADVANCE_FAST) ||
        $sram_advance($name,slow) > $::env(SRAM_CLOCK_ADVANCE_MAX) || !$sram_leaf($name)} {
      lappend broken $name
    }
  }
  return $broken
}

proc report_sram_clock {file} {
  global sram_advance sram_leaf
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report [format "%-34s %9s %9s %10s" sram "SS ahead" "FF ahead" "own leaf"]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    puts $report [format "%-34s %9.1f %9.1f %10s" $name $sram_advance($name,slow) $sram_advance($name,fast) \
      [expr {$sram_leaf($name) ? "yes" : "no"}]]
  }
  close $report
}

# An SRAM short of its advance at the fast corner has its leaf buffer moved up the tree,
# as many levels as the arrivals say it needs. Returns the nets whose pins changed.
proc raise_sram_leaves {wires} {
  set block [ord::get_db_block]
  set aim [expr {$::env(SRAM_CLOCK_ADVANCE_FAST) + 3}]
  set changed {}
  foreach name [measure_sram_clock $wires] {
    set short [expr {$aim - $::sram_advance($name,fast)}]
    if {$short <= 0} continue
    set leaf [sram_clock_driver [[[$block findInst $name] findITerm clk] getNet]]
    if {$leaf eq ""} continue
    set input [$leaf findITerm A]
    set here [rise_arrival [pin_of $leaf A] fast]
    set target ""
    set driver [sram_clock_driver [$input getNet]]
    while {$driver ne ""} {
      set net [[$driver findITerm A] getNet]
      set target $net
      if {$here - [rise_arrival [pin_of $driver A] fast] >= $short} break
      set driver [sram_clock_driver $net]
    }
    if {$target eq ""} continue
    lappend changed [$input getNet] $target
    $input disconnect
    $input connect $target
  }
  return [lsort -unique $changed]
}

proc hold_sram_advance {wires} {
  for {set pass 0} {$pass < 2} {incr pass} {
    if {![llength [raise_sram_leaves $wires]]} break
  }
  set broken [measure_sram_clock $wires]
  puts "sram clock: [llength $broken] SRAMs off their advance"
  return $broken
}

# The buffer that drives a clock net, if a buffer does
proc sram_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
  }
  return ""
}
