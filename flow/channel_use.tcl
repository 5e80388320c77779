source $results/floorplan_vars.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $floorplan(band) band_low band_high
set report [open $reports/channel_use_$stage.rpt w]
puts $report [format "%-8s %10s %10s %8s" channel "row um2" "cells um2" "free"]
set bank 0
foreach channel $floorplan(channels) {
  lassign $channel left right
  set boxes [list [list $left 0 $right $band_low] [list $left $band_high $right 1e6]]
  set rows 0.0
  set used 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
      if {$w > 0 && [$box yMin] >= $y0 * $dbu && [$box yMax] <= $y1 * $dbu} {
        set rows [expr {$rows + double($w) * [$box dy]}]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx < $left || $cx > $right || ($cy > $band_low && $cy < $band_high)} continue
    set used [expr {$used + double([$box dx]) * [$box dy]}]
  }
  puts $report [format "%-8s %10.1f %10.1f %7.1f%%" "bank $bank" [expr {$rows / $dbu / $dbu}] \
    [expr {$used / $dbu / $dbu}] [expr {100.0 * (1 - $used / $rows)}]]
  incr bank
}
close $report
puts [exec cat $reports/channel_use_$stage.rpt]
