proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        if {[[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
      }
    }
    if {$next eq ""} { return "" }
    set net $next
  }
  return ""
}

# A flop whose D cone reaches a flop of the other clock within a few cells is a
# synchronizer's first stage, and no chain may end there. After the tree, repair has
# buffered the reset nets, so the cone is followed further, and the reset
# synchronizers' flops, which have no scan twin, count by their own clock.
proc first_stage {inst domain flops {depth_limit 3} {every_register 0}} {
  set front [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < $depth_limit && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set name [$driver getName]
        if {[dict exists $flops $name]} {
          if {[dict get $flops $name] ne $domain} { return 1 }
          continue
        }
        if {[[$driver getMaster] isSequential]} {
          if {!$every_register} continue
          set clock [$driver findITerm CLK]
          if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_source [$clock getNet]] ni [list $domain ""]} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return 0
}

# Every scan flop by name, with the clock port that its clock comes from
proc scan_flops {block} {
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      if {$source ni {clk ring_clk}} {
        error "scan: [$inst getName] is clocked from '$source', not from clk or ring_clk"
      }
      dict set flops [$inst getName] $source
    }
  }
  return $flops
}
