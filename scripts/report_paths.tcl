# worst paths by group and slow nets on the near-critical setup paths, one corner a session
source flow/settings.tcl
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set output $::env(REPORT_OUT)
set slew_limit 150.0
set slack_window 50.0

source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
read_spef -corner $corner $spef

# groups
set macros [get_cells -filter "ref_name =~ fake*"]
set flops [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF*"]
set gates [get_cells -filter "ref_name =~ ICG*"]
set flop_inputs [get_pins -of_objects $flops -filter "direction == input"]
set groups [list \
    "input to register" [list -from [all_inputs -no_clocks] -to $flop_inputs] \
    "input to macro" [list -from [all_inputs -no_clocks] -to [get_pins -of_objects $macros -filter "direction == input"]] \
    "input to output" [list -from [all_inputs -no_clocks] -to [all_outputs]] \
    "register to register" [list -from $flops -to $flop_inputs] \
    "register to macro" [list -from $flops -to [get_pins -of_objects $macros -filter "direction == input"]] \
    "register to clock gate" [list -from $flops -to [get_pins -of_objects $gates -filter "direction == input"]] \
    "macro to register" [list -from $macros -to $flop_inputs] \
    "register to output" [list -from $flops -to [all_outputs]] \
    "macro to output" [list -from $macros -to [all_outputs]]]

set report [open $output w]
puts $report "mode $mode, corner $corner, database $database, parasitics $spef"
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $report ""
    puts $report "worst $check slack by group (ps)"
    foreach {name selection} $groups {
        set ends [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts $report [format "  %-24s no path" $name]
            continue
        }
        set path_end [lindex $ends 0]
        puts $report [format "  %-24s %8.1f  %s -> %s" $name [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
}

# nets whose slew passes the limit on a setup path within the window of the worst slack
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1] 0] slack]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$worst + $slack_window}]]
set slow {}
foreach path_end $ends {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set slew [get_property $pin slew_max]
        if {$slew > $slew_limit} {
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $slow $net] || [dict get $slow $net] < $slew} {
                dict set slow $net $slew
            }
        }
    }
}
puts $report ""
puts $report "setup endpoints within $slack_window ps of the worst ([format %.1f $worst] ps): [llength $ends]"
puts $report "nets on them above $slew_limit ps of slew: [dict size $slow]"
foreach {net slew} [lsort -stride 2 -index 1 -real -decreasing $slow] {
    puts $report [format "  %8.1f  %s" $slew $net]
}
# the scan-enable tree, timed as an input in the shift mode
if {$mode eq "shift"} {
    puts $report ""
    foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 100000 \
            -endpoint_path_count 1]
        set gate_ends 0
        foreach path_end $ends {
            if {[string match *u_icg/SE [get_full_name [get_property $path_end endpoint]]]} {
                incr gate_ends
            }
        }
        set worst [lindex $ends 0]
        puts $report [format "scan_en %s: %d endpoints (%d clock gate SE pins), worst %.1f ps at %s" $check \
            [llength $ends] $gate_ends [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
    }
}
close $report
puts [exec cat $output]
