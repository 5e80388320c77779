set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

foreach {corner tag} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The SRAM has a typical view only; the SDC derates it.
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}

# Flops without a scan twin and the platform's narrow cells stay out of every repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}

# DESIGN
proc load_stage {odb {tree_built 0}} {
  read_db $odb
  set ::clock_tree_built $tree_built
  source $::env(SET_RC_TCL)
  reread_sdc
}

# Behind the tree the SDC counts port budgets from the register whose clock arrival is
# nearest the mean, as timed when the SDC is read, so it is read again once the wires
# are estimated or extracted.
proc reread_sdc {} {
  read_sdc $::env(SDC_FILE)
  # The tree and its repairs aim under the SDC's clock slew limit, to leave room for the routed wires.
  set_max_transition -clock_path $::env(CLOCK_SLEW_LIMIT) [all_clocks]
}

# Every port but the clocks must meet a buffer first. Ports left without one, such as
# outputs driven by gates, get one, and all are kept from the repairs, which would
# otherwise merge some into logic. Run after the tree, so that the tree does not move.
# B0 may not resize a kept buffer either, so an output's buffer is strong enough for
# B0's 90 ps on the wire to its edge pin: a BUFx2 beside a lookup port's register,
# 39 um from the pin and with the counters' load on the same net, reached 91 ps.
proc keep_port_buffers {} {
  set port_buffers {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk ring_clk}} continue
    set side [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
    set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == $side"]
    if {[llength $pins] != 1 || ![regexp {^(BUF|INV)} [get_property [get_cells -of_objects $pins] ref_name]]} {
      set cell [expr {$side eq "output" ? "BUFx4f_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
      insert_buffer -net [get_nets -of_objects $port] -buffer_cell $cell -buffer_name port_buffer
      set pins [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == $side"]
    }
    lappend port_buffers [get_cells -of_objects $pins]
  }
  set_dont_touch $port_buffers
}

# Case analysis hides the scan enable's nets from slew repair, but sign-off judges their
# slew in both modes, so repair_design runs with scan_en free.
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  reread_sdc
}

# The functional SDC holds scan_en low, which leaves the shift paths into SI untimed, so
# hold is repaired once more under the shift mode's constraints.
proc repair_hold {} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  read_sdc $::env(SCAN_SDC_FILE)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  reread_sdc
}

# Timing sees extracted wires only through a SPEF file read back. Extraction drops the
# router's patches, so a routed design is written before it.
proc extract_for_timing {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Hooks under the stock flow's names, for steps that only one router has.
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}
