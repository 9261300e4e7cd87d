source flow/settings.tcl
source flow/stage_report.tcl
set_thread_count $thread_count
read_libraries
read_db $flow_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set patch $::env(ECO_PATCH)
write_db $eco_dir/6_base.odb
set report [open $eco_dir/reports/eco.txt w]
puts $report "patch $patch"

# timing of the base, on parasitics extracted from its wires
define_process_corner -ext_model_index 0 X
proc extract_and_report {label spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner $::corners {
        read_spef -corner $corner $spef
    }
    puts $::report $label
    report_slack $::report
}
extract_and_report "before" $eco_dir/base.spef

source flow/eco_commands.tcl
set base [base_layers]

global_route -start_incremental
source $patch
set touched [lsort -unique $touched]
if {![llength $touched]} {
    error "patch $patch changes no net"
}
if {[base_layers] ne $base} {
    error "patch $patch adds, removes or moves cells, which a metal-only change must not"
}
global_route -end_incremental -congestion_report_file $eco_dir/reports/eco_congestion.rpt

# the detailed router, given the base's wires with only the touched nets' removed, reported over a
# million violations in its first pass; every signal wire is removed instead, and the nets are
# routed again within the global routes, which are the base's except on the touched nets
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "signal wires removed from $unrouted nets"

# with every wire removed the router meets no pin without access (DRT-1231), which it reports on
# untouched nets when it starts from the base's wires
detailed_route -droute_end_iter $route_end_iteration -output_drc $eco_dir/reports/eco_drc.rpt -verbose 1

set violations 0
set channel [open $eco_dir/reports/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr violations
    }
}
close $channel
if {[base_layers] ne $base} {
    error "routing moved cells of the base layers"
}

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog $eco_dir/6_final.v

extract_and_report "after" $eco_dir/6_final.spef
puts $report "nets_touched [llength $touched]"
puts $report "nets_routed_again $unrouted"
puts $report "router_violations $violations"
report_cells $report
close $report
puts [exec cat $eco_dir/reports/eco.txt]
if {$violations} {
    error "$violations router violations after the patch"
}
