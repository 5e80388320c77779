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
    set corner $::env(VIEW_CORNER)
    read_corner [string toupper $corner]
    read_timed_layout $::env(VIEW_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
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
