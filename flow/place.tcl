source flow/settings.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/4_scan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
apply_dont_use
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
source $platform_dir/fastroute.tcl

# spare cells and the metal revision cells, fixed before the logic is placed
source flow/spares.tcl

# global placement, timing driven at the clock of the specification
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
source flow/scan_stitch.tcl

# scan enable tree
source flow/scan_enable_tree.tcl

# electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner for setup and at both corners for hold, with placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/5_place_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/5_place_hold_paths.txt
report_checks -path_delay max -scenes slow -from [all_inputs] -group_path_count 5 -format end \
    > $report_dir/5_place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 -format end >> $report_dir/5_place_setup_endpoints.txt
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 5 -format end \
    >> $report_dir/5_place_setup_endpoints.txt

set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set report [open $report_dir/5_place.txt w]
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
        puts $report "${check}_wns_${corner}_ps [sta::format_time [sta::worst_slack_scene $scene $side] 1]"
        puts $report "${check}_tns_${corner}_ps [sta::format_time [sta::total_negative_slack_scene_cmd $scene $side] 1]"
    }
}
puts $report "cells $cells"
puts $report [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $report [format "utilization_pct %.1f" [expr {100 * $area / ([$core dx] * double([$core dy]))}]]
close $report
puts [exec cat $report_dir/5_place.txt]

write_db $flow_dir/5_place.odb
