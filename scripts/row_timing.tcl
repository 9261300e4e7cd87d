source flow/settings.tcl
set liberty $::env(ROW_LIBERTY)
set check $::env(ROW_CHECK)
set skew $::env(ROW_SKEW)
set output $::env(ROW_OUT)
set netlist [file rootname $output].v
read_liberty $liberty
if {[get_lib_cells -quiet */$view_cell] eq ""} {
    error "$liberty holds no cell $view_cell"
}

# model pins by bus: direction and indices
set channel [open $liberty]
set text [read $channel]
close $channel
set pins {}
set bus_indices {}
foreach {- name direction} [regexp -all -inline {\spin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
    if {![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base index]} {
        error "unparsed pin name $name"
    }
    dict set pins $base direction $direction
    if {$index ne ""} {
        dict lappend bus_indices $base $index
    }
}
dict for {base indices} $bus_indices {
    dict set pins $base indices $indices
}

# neighbour nets: an east output of A on the west input of B of the same name, and a west
# output of B on the east input of A
set nets {}
set unmatched {}
dict for {base entry} $pins {
    if {![regexp {^(west|east)_(.+)$} $base -> side rest]} {
        continue
    }
    set partner [expr {$side eq "east" ? "west" : "east"}]_$rest
    set direction [dict get $entry direction]
    if {![dict exists $pins $partner]} {
        lappend unmatched "$base has no partner $partner"
        continue
    }
    set partner_entry [dict get $pins $partner]
    set width [expr {[dict exists $entry indices] ? [llength [dict get $entry indices]] : 0}]
    set partner_width [expr {[dict exists $partner_entry indices] ? [llength [dict get $partner_entry indices]] : 0}]
    if {[dict get $partner_entry direction] eq $direction} {
        lappend unmatched "$base and $partner are both ${direction}s"
    } elseif {$width != $partner_width} {
        lappend unmatched "$base has $width bits and $partner $partner_width"
    } elseif {$direction eq "output"} {
        set bound [expr {$side eq "east" ? "eastbound" : "westbound"}]
        set indices [expr {$width ? [lsort -integer [dict get $entry indices]] : {}}]
        set range [expr {$width ? "\[[lindex $indices end]:[lindex $indices 0]\]" : ""}]
        dict set nets ${bound}_$rest [list $side $base $partner $range $indices]
    }
}
set channel [open $output w]
foreach line $unmatched {
    puts $channel "unmatched\t$line"
}
if {[llength $unmatched] || ![dict size $nets]} {
    puts $channel "end"
    close $channel
    exit
}

# two instances abutted west to east
set connections {a {} b {}}
set channel_v [open $netlist w]
puts $channel_v "module row (clock_a, clock_b);"
puts $channel_v "  input clock_a, clock_b;"
dict for {net entry} $nets {
    lassign $entry side output_pin input_pin range
    puts $channel_v "  wire $range $net;"
    set sender [expr {$side eq "east" ? "a" : "b"}]
    set receiver [expr {$side eq "east" ? "b" : "a"}]
    dict lappend connections $sender ".$output_pin\($net\)"
    dict lappend connections $receiver ".$input_pin\($net\)"
}
foreach instance {a b} {
    puts $channel_v "  $view_cell $instance (.clk_core(clock_$instance), [join [dict get $connections $instance] {, }]);"
}
puts $channel_v "endmodule"
close $channel_v
read_verilog $netlist
link_design row

# One clock with a port for each instance, so that B's arrival can be moved by a source latency.
# The clock is propagated, because with an ideal clock the timer takes the model's clock tree
# arcs off both ends. The model's arcs hold the block's own derates, so the constraints' 5%
# reaches only what lies between the instances.
create_clock -name clk_core -period $::env(ROW_PERIOD) [get_ports {clock_a clock_b}]
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$view_cell]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$view_cell]
set_clock_latency -source $skew [get_ports clock_b]

# 4 fF on every neighbour net
proc bits {name indices} {
    if {![llength $indices]} {
        return [list $name]
    }
    lmap index $indices {format {%s[%d]} $name $index}
}
dict for {net entry} $nets {
    foreach bit [bits $net [lindex $entry 4]] {
        set_load 4 [get_nets $bit]
    }
}

# slack at every receiving pin, with the sender's arrival and the receiver's requirement
set side [expr {$check eq "setup" ? "max" : "min"}]
dict for {net entry} $nets {
    lassign $entry bound_side output_pin input_pin range indices
    set receiver [expr {$bound_side eq "east" ? "b" : "a"}]
    set direction [expr {$bound_side eq "east" ? "eastbound" : "westbound"}]
    foreach bit [bits $input_pin $indices] {
        set pin [get_pins $receiver/$bit]
        foreach edge {rise fall} {
            set slack [get_property $pin slack_${side}_$edge]
            set arrival [get_property $pin arrival_${side}_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e20} {
                set slack none
            }
            puts $channel [join [list path $direction [get_full_name $pin] $edge $slack $arrival] \t]
        }
    }
}
puts $channel "end"
close $channel
