# Chains 0 to 2 take the clk flops and chain 3 the ring_clk flops, each in the order of a
# snake over the placed die. SDFH has only QN, so each flop holds the complement of the
# flop before it; the chain file gives every flop's polarity for the shift test.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_DIR)/scan_flops.tcl

# SCAN FLOPS AND THEIR CLOCKS
set flops [scan_flops $block]

# SNAKE ORDER
set lane [expr {10 * $dbu}]
proc snake_key {inst lane} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $lane}]
  if {$row % 2} { set x [expr {-$x}] }
  return [list $row $x]
}

set chains {}
foreach {domain count first} {clk 3 0 ring_clk 1 3} {
  set keyed {}
  dict for {name source} $flops {
    if {$source ne $domain} continue
    set inst [$block findInst $name]
    lappend keyed [list {*}[snake_key $inst $lane] $name]
  }
  # lsort is stable: along the lane first, then by lane
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set from [expr {$index * $total / $count}]
    set to [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $from $to]
    for {set back [expr {[llength $chain] - 1}]} {$back > 0} {incr back -1} {
      if {![first_stage [$block findInst [lindex $chain $back]] $domain $flops]} break
    }
    if {$back < [llength $chain] - 1} {
      set last [lindex $chain end]
      set chain [lreplace $chain end end [lindex $chain $back]]
      set chain [lreplace $chain $back $back $last]
    }
    dict set chains [expr {$first + $index}] [list $domain $chain]
  }
}

# Removes a net that nothing reads, with its drivers and whatever fed only them.
proc remove_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach output [$driver getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ni [list NULL $net]} return
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_unread $input }
}

# STITCHING
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# chain bit instance polarity; bit 0 is next to scan_in, and polarity 1 means the flop holds"
puts $listing "# the complement of the value shifted in at scan_in."
dict for {chain entry} $chains {
  lassign $entry domain members
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $previous
  }
  set bit 0
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_${chain}_$bit"]
    }
    set previous [$output getNet]
    puts $listing "$chain $bit [string map {\\ {}} $name] [expr {$bit % 2}]"
    incr bit
  }

  # The RTL ties scan_out low. The port moves to a net of its own, driven from the
  # last QN by a buffer, and the tie goes if nothing else reads it.
  set tied [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$port_buffer findITerm A] connect $previous
  [$port_buffer findITerm Y] connect $out_net
  if {$tied ne "NULL"} { remove_unread $tied }
  puts "scan: chain $chain on $domain, [llength $members] flops, scan_out [expr {$bit % 2 ? {inverted} : {true}}]"
}
close $listing
