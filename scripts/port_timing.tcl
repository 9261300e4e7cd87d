source flow/settings.tcl
set role $::env(PORT_ROLE)
set corner $::env(PORT_CORNER)
set output $::env(PORT_OUT)
set kit_corner [dict get {ss SS tt TT ff FF} $corner]

# the block as routed, or its model alone in a wrapper with the same ports
if {$role eq "design"} {
    set macro_view [dict get {ss slow tt typical ff fast} $corner]
    foreach lib [concat [cell_libs L $kit_corner] [cell_libs SL $kit_corner] [cell_libs R $kit_corner INVBUF]] {
        read_liberty $lib
    }
    foreach cell $macro_cells {
        read_liberty $kit_dir/lib/${cell}_$macro_view.lib
    }
    read_verilog $::env(PORT_NETLIST)
    link_design tonbridge_sbr
    read_spef $::env(PORT_SPEF)
} elseif {$role eq "model"} {
    set liberty $::env(PORT_LIBERTY)
    foreach lib [cell_libs R $kit_corner INVBUF] {
        read_liberty $lib
    }
    read_liberty $liberty
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set singles {}
    set buses {}
    foreach {- name direction} [regexp -all -inline {\spin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set bus_direction $base $direction
        } else {
            dict set singles $name $direction
        }
    }
    set wrapper [file rootname $output].v
    set channel [open $wrapper w]
    set names [concat [dict keys $singles] [dict keys $buses]]
    puts $channel "module model_top ([join $names {, }]);"
    dict for {name direction} $singles {
        puts $channel "  $direction $name;"
    }
    dict for {name indices} $buses {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        puts $channel "  [dict get $bus_direction $name] $range $name;"
    }
    puts $channel "  tonbridge_sbr u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design model_top
} else {
    error "unknown role $role"
}

# boundary of the specification: no driver on the clock, as for the views
create_clock -name clk_core -period 888 [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
if {$role eq "design"} {
    set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
} else {
    # the model's arcs hold the block's own derates already
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells tonbridge_sbr/tonbridge_sbr]
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells tonbridge_sbr/tonbridge_sbr]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports -filter "direction == output" {west_* east_*}]
set_load 10 [get_ports -filter "direction == output" {north_* scan_out*}]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]

# slack of every port at each edge: setup and hold of an input, late and early clock-to-output
set channel [open $output w]
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$name eq "clk_core" || $direction ni {input output}} {
        continue
    }
    foreach {side check} [expr {$direction eq "input" ? {max setup min hold} : {max late min early}}] {
        foreach edge {rise fall} {
            set slack [get_property $pin slack_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                set slack none
            }
            puts $channel [join [list $name $direction $check $edge $slack] \t]
        }
    }
}
$iterator finish
puts $channel "end"
close $channel
