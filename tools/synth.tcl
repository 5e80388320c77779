lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top almandine_iotlb

set_thread_count 4

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# CELL CHOICE
# The platform's bars, then every flop without an SDFH scan twin. Scan flops are
# added by the layout flow, and clock gates come from the RTL alone, since gating
# is left off here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQ* DHL* DLL* SDF*}

# REGISTERS
# The sign-off RTL check pairs registers by name, so none is merged, dropped as
# constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top $rtl_files
link_design

# The RTL's clock gates stay even where their enable is constant.
set_dont_touch [get_cells -filter "ref_name =~ ICG*"]

# The revision files read the table and the mode file beside them, one folder up.
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages

# NETLIST AND REPORTS
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt

# SUMMARY
# Logic cells leave out buffers and tie cells, as the sign-off size check does.
set total 0
set logic 0
set area 0.0
set flops 0
set gates 0
set macros 0
array set flavour {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        incr flavour($vt)
    }
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set cells [expr {$total - $macros}]
set summary [open $out_dir/summary.txt w]
puts $summary [format "synth_cells    %d" $cells]
puts $summary [format "logic_cells    %d" $logic]
puts $summary [format "macros         %d" $macros]
puts $summary [format "area_um2       %.1f" $area]
puts $summary [format "flops          %d" $flops]
puts $summary [format "clock_gates    %d" $gates]
foreach vt {R L SL} {
    puts $summary [format "%-14s %d (%.1f%%)" vt_$vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
close $summary
