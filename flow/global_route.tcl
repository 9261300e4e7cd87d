source flow/settings.tcl
source flow/stage_report.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
apply_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# capacity held back on each layer for the detailed router
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_groute_congestion.rpt -verbose

# timing on global route parasitics
estimate_parasitics -global_routing
set report [open $report_dir/7_groute.txt w]
puts $report "after global route"
report_clock_arrival $report
report_slack $report

# repair only what the routes broke, then route the moved nets again
repair_design
repair_timing -setup -setup_margin $groute_setup_margin
repair_timing -hold -hold_margin $groute_hold_margin
if {$slvt_flop_swap} {
    set slvt_flop_margin $groute_setup_margin
    source flow/slvt_flops.tcl
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $groute_setup_margin
    repair_timing -hold -hold_margin $groute_hold_margin
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_groute_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts $report "after repair"
report_clock_arrival $report
report_slack $report
report_cells $report
close $report
puts [exec cat $report_dir/7_groute.txt]

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/7_groute_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/7_groute_hold_paths.txt

# the global router takes no layer range for a single net, so the trunk's guides are drawn again:
# up the pin stack beside the clock pin, north on M7 along the west edge, east on M6 to the root;
# the M7 column lies midway between two M5 straps, whose via stacks up to M8 leave M7 pads that
# would push the trunk's wider rule off the column
proc gcell_span {lines value} {
    set low [lindex $lines 0]
    foreach line $lines {
        if {$line > $value} {
            return [list $low $line]
        }
        set low $line
    }
    return [list $low [expr {$low + ([lindex $lines end] - [lindex $lines end-1])}]]
}
proc add_guide {net layer via_layer x_span y_span} {
    set tech [ord::get_db_tech]
    set box [odb::Rect]
    $box init [lindex $x_span 0] [lindex $y_span 0] [lindex $x_span 1] [lindex $y_span 1]
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
}
set block [ord::get_db_block]
proc micron {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
set grid [$block getGCellGrid]
set trunk [$block findNet clock_trunk]
foreach guide [$trunk getGuides] {
    odb::dbGuide_destroy $guide
}
lassign [[[$block findInst clock_trunk_source] findITerm Y] getAvgXY] found source_x source_y
lassign [[[$block findInst clock_trunk_root] findITerm A] getAvgXY] found root_x root_y
set source_columns [gcell_span [$grid getGridX] $source_x]
set trunk_columns [gcell_span [$grid getGridX] [micron [expr {$m5_offset + $m5_pitch / 2}]]]
set source_rows [gcell_span [$grid getGridY] $source_y]
set root_columns [gcell_span [$grid getGridX] $root_x]
set root_rows [gcell_span [$grid getGridY] $root_y]
set stack {M1 M2 M3 M4 M5 M6 M7}
for {set level 0} {$level < 6} {incr level} {
    add_guide $trunk [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $source_columns $source_rows
    add_guide $trunk [lindex $stack $level] [lindex $stack [expr {$level + 1}]] $root_columns $root_rows
}
add_guide $trunk M6 M7 [list [lindex $source_columns 0] [lindex $trunk_columns 1]] $source_rows
add_guide $trunk M7 M6 $trunk_columns [list [lindex $source_rows 0] [lindex $root_rows 1]]
add_guide $trunk M6 M7 [list [lindex $trunk_columns 0] [lindex $root_columns 1]] $root_rows

write_db $flow_dir/7_groute.odb
