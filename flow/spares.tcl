set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]

# GROUP CONTENTS
# Lower and upper row: name, master and the inputs tied low. The flop's SE goes to
# scan_en, and the stitching that follows gives it SI. A group takes two abutting rows,
# since two rows of under 3 um fit between the screens of the rail stack columns in
# every channel, where one row of 5.5 um does not.
set spare_rows {
  {
    sdfh0 SDFHx1_ASAP7_75t_R {D}
    aoi0 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    oai0 OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}
    tiehi0 TIEHIx1_ASAP7_75t_R {}
  }
  {
    nand0 NAND2x1_ASAP7_75t_R {A B}
    nand1 NAND2x1_ASAP7_75t_R {A B}
    nor0 NOR2x1_ASAP7_75t_R {A B}
    inv0 INVx1_ASAP7_75t_R {A}
    tielo0 TIELOx1_ASAP7_75t_R {}
    inv1 INVx1_ASAP7_75t_R {A}
    inv2 INVx2_ASAP7_75t_R {A}
    nor1 NOR2x1_ASAP7_75t_R {A B}
    buf0 BUFx4f_ASAP7_75t_R {A}
    xor0 XOR2xp5_ASAP7_75t_R {A B}
  }
}
set group_width 0
set group_cells 0
foreach cells $spare_rows {
  set width 0
  foreach {name master_name inputs} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    incr width [$master getWidth]
    incr group_cells
  }
  set group_width [expr {max($group_width, $width)}]
}

# REGIONS OF ROWS
# Rows beside the SRAM stacks form one region for each channel and stack row, and rows
# in no stack's height form the band, or the rows north or south of all stacks.
set stack_spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend stack_spans [list [$box yMin] [$box yMax]]
}
set merged {}
foreach span [lsort -integer -index 0 $stack_spans] {
  lassign $span low high
  if {[llength $merged] && $low <= [lindex $merged end 1] + 2 * $dbu} {
    lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
  } else {
    lappend merged [list $low $high]
  }
}
set part_names [expr {[llength $merged] == 2 ? {south north} : {}}]

set channel_edges {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set part -1
  set index 0
  foreach span $merged {
    if {$middle > [lindex $span 0] && $middle < [lindex $span 1]} { set part $index }
    incr index
  }
  if {$part >= 0} {
    lappend channel_edges [$box xMin]
    set key [list channel [$box xMin] $part]
  } elseif {$middle < [lindex $merged 0 0]} {
    set key [list south]
  } elseif {$middle > [lindex $merged end 1]} {
    set key [list north]
  } else {
    set key [list band]
  }
  dict lappend region_rows $key $row
}
set channel_edges [lsort -integer -unique $channel_edges]

proc region_name {key} {
  global channel_edges part_names
  if {[lindex $key 0] ne "channel"} { return "[lindex $key 0] rows" }
  lassign $key kind edge part
  set part_name [expr {[llength $part_names] ? [lindex $part_names $part] : "stack row $part"}]
  return "bank [lsearch $channel_edges $edge] $part_name"
}

# PLACES TAKEN
# Fixed cells (taps, earlier groups) and blockages, such as the screens under the rail
# stack columns, are kept clear, each as an x span on the rows that it covers.
set taken [dict create]
proc take_span {y x0 x1} {
  global taken
  dict lappend taken $y [list $x0 $x1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} continue
  set box [$inst getBBox]
  take_span [$box yMin] [$box xMin] [$box xMax]
}
set blocked {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row} {
  global taken blocked
  set box [$row getBBox]
  set spans {}
  if {[dict exists $taken [$box yMin]]} { set spans [dict get $taken [$box yMin]] }
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} { lappend spans [list $x0 $x1] }
  }
  set free {}
  set start [$box xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    set x0 [expr {min($x0, [$box xMax])}]
    if {$x0 > $start} { lappend free [list $start $x0] }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
  return $free
}

# Rows by their lower left corner, to find the row above another
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_at($x,$y) $row
}

proc row_above {row} {
  global row_at
  lassign [$row getOrigin] x
  set key $x,[[$row getBBox] yMax]
  if {[info exists row_at($key)]} { return $row_at($key) }
  return ""
}

# Free spans that two rows share
proc shared_spans {lower upper} {
  set shared {}
  foreach a [free_spans $lower] {
    foreach b [free_spans $upper] {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} { lappend shared [list $x0 $x1] }
    }
  }
  return $shared
}

# Finds the free sites nearest the anchor on two abutting rows within one pitch of it,
# and returns the lower row and the first site's x.
proc find_place {rows anchor_x anchor_y} {
  global group_width pitch
  set best ""
  set best_distance 0
  foreach row $rows {
    set upper [row_above $row]
    if {$upper eq "" || [lsearch -exact $rows $upper] < 0} continue
    set dy [expr {[[$row getBBox] yMax] - $anchor_y}]
    if {abs($dy) > $pitch} continue
    set origin [lindex [$row getOrigin] 0]
    set step [$row getSpacing]
    foreach span [shared_spans $row $upper] {
      lassign $span x0 x1
      set first [expr {$origin + int(ceil(double($x0 - $origin) / $step)) * $step}]
      set last [expr {$origin + int(floor(double($x1 - $group_width - $origin) / $step)) * $step}]
      if {$last < $first} continue
      set x [expr {$origin + int(round(($anchor_x - $group_width / 2.0 - $origin) / $step)) * $step}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $group_width / 2.0 - $anchor_x, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $x]
        set best_distance $distance
      }
    }
  }
  return $best
}

# GROUP BUILDER
set enable [[$block findBTerm scan_en] getNet]
proc build_group {number lower x clock_port} {
  global block db spare_rows enable group_width
  set prefix [format "spare_g%02d" $number]
  set low [odb::dbNet_create $block ${prefix}_low]
  foreach row [list $lower [row_above $lower]] cells $spare_rows {
    set orient [$row getOrient]
    set y [lindex [$row getOrigin] 1]
    set cell_x $x
    foreach {name master_name inputs} $cells {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus LOCKED
      foreach pin $inputs { [$inst findITerm $pin] connect $low }
      switch -glob $master_name {
        TIELO* { [$inst findITerm L] connect $low }
        SDFH* {
          [$inst findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
          if {$enable ne "NULL"} { [$inst findITerm SE] connect $enable }
        }
      }
      # The flop stays free, since the tree builder must connect its clock pin.
      if {![string match SDFH* $master_name]} { $inst setDoNotTouch 1 }
      incr cell_x [$master getWidth]
    }
    take_span $y $x [expr {$x + $group_width}]
  }
  $low setDoNotTouch 1
  return $prefix
}

proc place_group {number rows anchor_x anchor_y clock_port label} {
  global dbu
  set place [find_place $rows $anchor_x $anchor_y]
  if {$place eq ""} {
    error "spares: no free sites for group $number ($label) near [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}]"
  }
  lassign $place row x
  set prefix [build_group $number $row $x $clock_port]
  puts [format "spares: %s %-16s %-8s at %.3f %.3f" $prefix $label $clock_port [expr {$x / double($dbu)}] \
    [expr {[[$row getBBox] yMin] / double($dbu)}]]
}

# RING DOMAIN
# The ring node's groups stand beside the median of its placed cells, on its own clock.
set ring_x {}
set ring_y {}
foreach inst [$block getInsts] {
  if {![string match u_ring.* [$inst getName]]} continue
  set box [$inst getBBox]
  lappend ring_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ring_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {![llength $ring_x]} { error "spares: no placed cell of the ring node (u_ring.*)" }
set middle [expr {[llength $ring_x] / 2}]
set ring_anchor [list [lindex [lsort -integer $ring_x] $middle] [lindex [lsort -integer $ring_y] $middle]]
set all_rows [$block getRows]

set number 0
for {set index 0} {$index < $::env(SPARE_RING_GROUPS)} {incr index} {
  place_group $number $all_rows {*}$ring_anchor ring_clk "ring node"
  incr number
}

# GRID OVER EVERY REGION
# Each region gets a grid of anchors at about one pitch in both directions.
set regions [lsort -dictionary -index 0 [lmap key [dict keys $region_rows] { list [region_name $key] $key }]]
foreach region $regions {
  lassign $region label key
  set rows [dict get $region_rows $key]
  set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set columns [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set lines [expr {max(1, round(($y1 - $y0) / $pitch))}]
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set anchor_x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
      set anchor_y [expr {$y0 + ($line + 0.5) * ($y1 - $y0) / $lines}]
      place_group $number $rows $anchor_x $anchor_y clk $label
      incr number
    }
  }
}
puts "spares: $number groups of $group_cells cells, [format %.3f [expr {$group_width / double($dbu)}]] um wide on two rows"
