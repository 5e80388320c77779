# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# The B0 change may only resize clock buffers, so the tree is held to B0's slew from the start.
set_max_transition -clock_path 90 [all_clocks]

# MODE
# Scan enable is held low in function and high in shift, so each mode times its own paths.
set_case_analysis $scan_enable [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM view is typical only, so its arcs get 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition $transition_limit [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {edge delay pattern} {
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$edge -max $delay $inputs
        set_input_delay {*}$edge -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $delay $outputs
        set_output_delay {*}$edge -min 0 $outputs
    }
}

set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# lookup ports, west
port_budget $core_edge [expr {0.40 * $core_period}] {lk0_* lk1_*}

# walker fill, north
port_budget $core_edge [expr {0.35 * $core_period}] wf_*

# command and completion links, east
port_budget $core_edge [expr {0.50 * $core_period}] {cmd_* cpl_*}

# register ring, south
port_budget $ring_edge [expr {0.45 * $ring_period}] {ring_in_* ring_out_*}

# scan, south (chains 0 to 2 on clk, chain 3 on ring_clk)
port_budget $core_edge [expr {0.50 * $core_period}] {scan_en scan_in[0] scan_in[1] scan_in[2]}
port_budget $core_edge [expr {0.50 * $core_period}] {scan_out[0] scan_out[1] scan_out[2]}
port_budget $ring_edge [expr {0.50 * $ring_period}] {scan_in[3] scan_out[3]}

# RESETS
# rst_n asserts asynchronously and reset_sync releases it, so its path into the
# synchronizer gets a bound of one core period instead of a clocked check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# The release is synchronized, so hold on the raw reset is not checked.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n works alike in the ring domain and is bounded to one ring period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
# Its release is synchronized too, so hold is not checked.
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing is a sync_2ff input or a word held
# stable through a four-phase handshake, so each direction is bounded to one core period,
# which keeps a held word ahead of the synchronized control that qualifies it.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] $core_period
# The same bound holds from the ring side into the core.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] $core_period
# Hold between asynchronous clocks means nothing at a synchronizer, so it is cut from core to ring.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Hold is cut likewise for the ring to core direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
