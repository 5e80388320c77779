# Chains are stitched by location before the tree exists, so neighbours in a chain often
# hang on different leaves, and the shift paths between them see the skew of two
# branches, which hold repair then pads. Once the tree is built, each domain's flops are
# stitched again in order of their clock net's driver, leaf by leaf along a snake, and
# along a snake within each leaf. Chains keep their domains, lengths and scan ports, and
# none ends on a synchronizer's first stage.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane [expr {10 * $dbu}]
source $::env(FLOW_DIR)/scan_flops.tcl
set flops [scan_flops $block]

proc order_key {x y lane} {
  set row [expr {$y / $lane}]
  if {$row % 2} { set x [expr {-$x}] }
  return [list $row $x]
}

# LEAF ORDER
set chains [dict create]
foreach {domain count first} {clk 3 0 ring_clk 1 3} {
  set keyed {}
  dict for {name source} $flops {
    if {$source ne $domain} continue
    set inst [$block findInst $name]
    set clock_net [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] leaf_x leaf_y
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] leaf_x leaf_y }
    }
    lassign [$inst getLocation] x y
    lappend keyed [list {*}[order_key $leaf_x $leaf_y $lane] [$clock_net getName] {*}[order_key $x $y $lane] $name]
  }

  # lsort is stable: the place in the leaf first, then the leaf's net, then its place
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set ordered [lmap item $keyed { lindex $item 5 }]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $ordered [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    for {set back [expr {[llength $chain] - 1}]} {$back > 0} {incr back -1} {
      if {![first_stage [$block findInst [lindex $chain $back]] $domain $flops 8 1]} break
    }
    if {$back < [llength $chain] - 1} {
      set last [lindex $chain end]
      set chain [lreplace $chain end end [lindex $chain $back]]
      set chain [lreplace $chain $back $back $last]
    }
    dict set chains [expr {$first + $index}] $chain
  }
}

# Placement's repair may have buffered a shift wire. A buffer that no longer feeds
# anything goes, with the buffers that fed only it.
proc remove_unread_buffers {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] || [$driver isDoNotTouch]} return
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { remove_unread_buffers $input }
}

# STITCHING AGAIN
# Each SI moves to the QN net of its new predecessor, and each scan_out buffer to the
# last QN of its chain.
set old_nets {}
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain bit instance polarity; bit 0 is next to scan_in, and polarity 1 means the flop holds"
puts $listing "# the complement of the value shifted in at scan_in."
dict for {chain members} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set bit 0
  foreach name $members {
    set inst [$block findInst $name]
    set input [$inst findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$chain $bit [string map {\\ {}} $name] [expr {$bit % 2}]"
    incr bit
  }
  # The scan_out port is reached through buffers or inverters that repair may have
  # rebuilt. The path is followed back while it feeds nothing else, and its first cell
  # moves to the new last QN. A cell nearer the old last flop may also drive functional
  # loads, which must keep reading that flop.
  set cell ""
  foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
  }
  # Timing repair may also have put a clock inverter (CKINV) there.
  if {$cell eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$cell getMaster] getName]]} {
    error "scan order: scan_out\[$chain\] is not driven by a buffer or inverter"
  }
  while 1 {
    set net [[$cell findITerm A] getNet]
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads != 1 || [llength [$net getBTerms]] || $driver eq "" ||
        ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set cell $driver
  }
  set output [$cell findITerm A]
  lappend old_nets [$output getNet]
  $output disconnect
  $output connect $previous
  puts "scan order: chain $chain, [llength $members] flops in leaf order, scan_out [expr {$bit % 2 ? {inverted} : {true}}]"
}
close $listing
set removed 0
foreach net [lsort -unique $old_nets] {
  set before [llength [$block getInsts]]
  remove_unread_buffers $net
  incr removed [expr {$before - [llength [$block getInsts]]}]
}
puts "scan order: $removed buffers left without loads removed"
