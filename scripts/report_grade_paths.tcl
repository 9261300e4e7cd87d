source flow/settings.tcl
set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set period $::env(REPORT_PERIOD)
set output $::env(REPORT_OUT)
set spef [expr {[info exists ::env(REPORT_SPEF)] ? $::env(REPORT_SPEF) : ""}]
set margin [expr {[info exists ::env(REPORT_MARGIN)] ? $::env(REPORT_MARGIN) : 0.0}]

source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database

# the clock is propagated once the tree's source buffer is in the database; REPORT_CLOCK=ideal
# times a routed layout with the ideal clock of the placement stage
set clock [expr {[get_cells -quiet clock_trunk_source] ne "" ? "propagated" : "ideal"}]
if {[info exists ::env(REPORT_CLOCK)]} {
    set clock $::env(REPORT_CLOCK)
}
if {$clock ni {ideal propagated}} {
    error "unknown clock $clock"
}
set ::clock_tree_built [expr {$clock eq "propagated"}]
set ::SIGNOFF_MODE func
set ::core_period $period
read_sdc $sdc_file

# extracted parasitics, or the placement estimate of the flow without a SPEF
if {$spef ne ""} {
    read_spef -corner $corner $spef
    set parasitics $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# a register at the top of the netlist carries the name of the port or net that it drives, so
# its name is its unit; deeper registers take the first two levels of their hierarchy
proc endpoint_unit {name} {
    if {[string first / $name] < 0} {
        return "output [regsub {\[[0-9]+\]$} $name {}]"
    }
    set levels [split [regsub -all {\[[0-9]+\]} [regsub {/[^/]+$} $name {}] {}] .]
    if {[llength $levels] == 1} {
        return [regsub {\$.*$} [lindex $levels 0] {}]
    }
    return [join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .]
}

proc start_group {name} {
    if {[string first / $name] < 0} {
        return "[regsub {\[[0-9]+\]$} $name {}] (input)"
    }
    return [endpoint_unit $name]
}

set scene [sta::find_scene $corner]
set wns [sta::format_time [sta::worst_slack_scene $scene max] 3]
set tns [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 3]
set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max -0.001]]

# endpoints by unit
# report_checks frees the path ends, so everything is read from them before the first one
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
set counts {}
set totals {}
set worst {}
set worst_ends {}
set starts {}
set rows {}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set startpoint [get_full_name [get_property $path_end startpoint]]
    set unit [endpoint_unit $endpoint]
    if {![dict exists $counts $unit]} {
        dict set counts $unit 0
        dict set totals $unit 0.0
        dict set worst $unit $slack
        dict set worst_ends $unit $path_end
        dict set starts $unit {}
    }
    dict incr counts $unit
    dict set totals $unit [expr {[dict get $totals $unit] + min($slack, 0.0)}]
    if {$slack < [dict get $worst $unit]} {
        dict set worst $unit $slack
        dict set worst_ends $unit $path_end
    }
    set group [start_group $startpoint]
    if {$group ni [dict get $starts $unit]} {
        dict lappend starts $unit $group
    }
    lappend rows [list $slack $unit $startpoint $endpoint]
}
set order [dict keys [lsort -real -index 1 -stride 2 $worst]]

set report [open $output w]
puts $report "mode func, corner $corner, clk_core $period ps ($clock), database $database, parasitics $parasitics"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" $wns $tns $failing]

puts $report ""
puts $report "endpoints at or below $margin ps of setup slack by unit (ps)"
puts $report [format "  %-32s %9s %9s %10s  %s" unit endpoints worst tns starts]
foreach unit $order {
    puts $report [format "  %-32s %9d %9.1f %10.1f  %s" $unit [dict get $counts $unit] \
        [dict get $worst $unit] [dict get $totals $unit] [join [dict get $starts $unit] ", "]]
}

puts $report ""
puts $report "endpoints at or below $margin ps (ps)"
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack unit startpoint endpoint
    puts $report [format "  %8.1f  %-32s %s -> %s" $slack $unit $startpoint $endpoint]
}

# cells on the worst path of every endpoint listed
set path_cells {}
foreach path_end $ends {
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {[string first / $name] >= 0} {
            dict set path_cells [regsub {/[^/]+$} $name {}] 1
        }
    }
}
set slvt_cells [llength [lsearch -all -inline [lmap cell [dict keys $path_cells] \
    {get_property [get_cells $cell] ref_name}] *_ASAP7_75t_SL]]
puts $report ""
puts $report "cells on these paths: [dict size $path_cells], of which SLVT $slvt_cells"

# worst path of each unit: cell and wire delay, threshold flavours, fanout and slew
set summaries {}
set endpoints {}
foreach unit $order {
    set path_end [dict get $worst_ends $unit]
    set cell_delay 0.0
    set wire_delay 0.0
    set flavours {L 0 SL 0 R 0}
    set hold_buffers 0
    set hold_delay 0.0
    set fanout 0
    set fanout_net ""
    set slew 0.0
    set slew_pin ""
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        set instance [regsub {/[^/]+$} $name {}]
        if {[get_property $pin slew_max] > $slew} {
            set slew [get_property $pin slew_max]
            set slew_pin $name
        }
        if {$previous ne ""} {
            lassign $previous previous_instance previous_arrival
            if {[string first / $name] >= 0 && $instance eq $previous_instance} {
                set delay [expr {$arrival - $previous_arrival}]
                set cell_delay [expr {$cell_delay + $delay}]
                if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_cells $instance] ref_name] -> flavour]} {
                    dict incr flavours $flavour
                }
                if {[string match hold* $instance]} {
                    incr hold_buffers
                    set hold_delay [expr {$hold_delay + $delay}]
                }
            } else {
                set wire_delay [expr {$wire_delay + $arrival - $previous_arrival}]
            }
        }
        if {[string first / $name] < 0} {
            set net [get_nets -quiet $name]
        } elseif {[get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
        } else {
            set net ""
        }
        if {$net ne ""} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            if {$loads > $fanout} {
                set fanout $loads
                set fanout_net [get_full_name $net]
            }
        }
        set previous [list $instance $arrival]
    }
    dict set summaries $unit [list \
        [format "worst path of %s: slack %.1f ps, cell delay %.1f ps, wire delay %.1f ps" \
            $unit [get_property $path_end slack] $cell_delay $wire_delay] \
        [format "  cells L %d, SL %d, R %d, hold buffers %d (%.1f ps), largest fanout %d (%s), largest slew %.1f ps (%s)" \
            [dict get $flavours L] [dict get $flavours SL] [dict get $flavours R] $hold_buffers $hold_delay \
            $fanout $fanout_net $slew $slew_pin]]
    dict set endpoints $unit [get_property $path_end endpoint]
}
foreach unit $order {
    puts $report ""
    puts $report [join [dict get $summaries $unit] \n]
    sta::redirect_string_begin
    report_checks -path_delay max -to [dict get $endpoints $unit] -format full \
        -fields {slew cap fanout} -digits 1
    puts $report [sta::redirect_string_end]
}
close $report
puts [exec cat $output]
