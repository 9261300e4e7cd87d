set block [ord::get_db_block]

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the instance that drives a net, passing over buffers and inverters
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# the scan flops whose D a net feeds through buffers and inverters, or none if anything else loads it
proc flops_fed_by {net} {
    set flops {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$master eq $::scan_flop && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            } else {
                return {}
            }
        }
    }
    return $flops
}

# scan flops, with each flop that captures an input port and feeds only flops kept in front of
# the nearest of them, so that no chain ends on or leaves the first stage of a synchroniser;
# the spare flops stay off the chains with their scan inputs tied low
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop && ![string match spare_* [$inst getName]]} {
        lappend scan_flops $inst
    }
}
set follower {}
foreach inst $scan_flops {
    if {[driver_through_buffers [[$inst findITerm D] getNet]] ne ""} {
        continue
    }
    lassign [inst_centre $inst] x y
    set nearest ""
    foreach fed [flops_fed_by [[$inst findITerm QN] getNet]] {
        lassign [inst_centre $fed] fed_x fed_y
        set distance [expr {abs($fed_x - $x) + abs($fed_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $fed
            set best $distance
        }
    }
    if {$nearest ne ""} {
        dict set follower [$inst getName] $nearest
    }
}
set followers [dict values $follower]
set units {}
foreach inst $scan_flops {
    if {$inst in $followers} {
        continue
    }
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
        lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    lappend units $unit
}
set placed_in_units [llength [concat {*}$units]]
if {$placed_in_units != [llength $scan_flops]} {
    error "scan units hold $placed_in_units of [llength $scan_flops] flops"
}

# eight columns of equal length by x, each chain up the west half of its column and down
# the east half, so that both ends lie at the south edge under the scan pins
set by_x [lsort -integer -index 0 [lmap unit $units {list [lindex [inst_centre [lindex $unit 0]] 0] $unit}]]
set total [llength $scan_flops]
set chains {}
set column {}
set count 0
set chain 0
foreach entry $by_x {
    set unit [lindex $entry 1]
    lappend column $unit
    incr count [llength $unit]
    if {$count >= round(double($total) * ($chain + 1) / $scan_chains) && $chain < $scan_chains - 1} {
        lappend chains $column
        set column {}
        incr chain
    }
}
lappend chains $column

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [lindex $chains $chain]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 0 [lmap unit [lrange $column 0 [expr {$half - 1}]] {list [lindex [inst_centre [lindex $unit 0]] 1] $unit}]]
    set down [lsort -integer -decreasing -index 0 [lmap unit [lrange $column $half end] {list [lindex [inst_centre [lindex $unit 0]] 1] $unit}]]
    set order {}
    foreach entry [concat $up $down] {
        lappend order {*}[lindex $entry 1]
    }

    # scan_in[i], then each flop's QN into the next SI, then the last QN to scan_out[i]
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    # the netlist ties scan_out low, through a buffer or directly
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set stale [$iterm getInst]
        set stale_master [[$stale getMaster] getName]
        if {[string match TIE* $stale_master]} {
            odb::dbInst_destroy $stale
        } elseif {[string match BUF* $stale_master]} {
            set tie_net [[$stale findITerm A] getNet]
            odb::dbInst_destroy $stale
            set remaining [$tie_net getITerms]
            if {[llength $remaining] == 1} {
                set tie [[lindex $remaining 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $tie_net
                }
            }
        } else {
            error "scan_out\[$chain\] is driven by [$stale getName], a $stale_master"
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [inst_centre [lindex $order end]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
}
global_connect

set report [open $report_dir/5_scan_chains.txt w]
puts $report "chains $scan_chains"
puts $report "scan_flops $total"
puts $report "lengths $lengths"
close $report
puts "scan chains: $lengths"
