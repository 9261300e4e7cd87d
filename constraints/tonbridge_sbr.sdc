# times in ps, loads in fF

# mode: func, shift, or the flow's own mode with scan_en free
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "unknown mode $mode"
}

# clk_core; a speed grade gives its functional period as core_period
if {$mode eq "shift"} {
    set period 10000
} elseif {[info exists ::core_period]} {
    set period $::core_period
} elseif {[info exists ::env(core_period)]} {
    set period $::env(core_period)
} else {
    set period 888
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk_core]
}

# scan enable
if {$mode eq "func"} {
    # functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "flow"} {
    # scan_en changes only between clock edges at least 11 functional periods apart, as in
    # the shift mode, which times it as an ordinary input; the flow leaves it free so that
    # the shift paths get hold repair, and the scan shift simulation asserts the spacing
    set_multicycle_path -setup 11 -from [get_ports scan_en]
    set_multicycle_path -hold 10 -from [get_ports scan_en]

    # nets of more than 150 ps of slew limited the worst setup paths of the routed layout, so
    # the flow keeps every net below it; sign-off holds the Liberty's own limits
    set_max_transition 150 [current_design]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# macros with a typical view only
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set side_outputs [get_ports -filter "direction == output" {west_* east_*}]
set other_outputs [get_ports -filter "direction == output" {north_* scan_out*}]
set_load 4 $side_outputs
set_load 10 $other_outputs

# port budgets
if {$mode eq "shift"} {
    set side_budget [expr {0.35 * $period}]
    set input_budget [expr {0.55 * $period}]
    set output_budget [expr {0.50 * $period}]
} else {
    set side_budget 310
    set input_budget 490
    set output_budget 445
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# south
set south_inputs [get_ports {south_* rst_core_n scan_en}]
set_input_delay {*}$outside -max $input_budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# north
set north_outputs [get_ports north_*]
set_output_delay {*}$outside -max $output_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# west
set west_inputs [get_ports -filter "direction == input" west_*]
set west_outputs [get_ports -filter "direction == output" west_*]
set_input_delay {*}$outside -max $side_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $side_budget $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# east
set east_inputs [get_ports -filter "direction == input" east_*]
set east_outputs [get_ports -filter "direction == output" east_*]
set_input_delay {*}$outside -max $side_budget $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $side_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan chains
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
