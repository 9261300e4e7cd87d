set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# enable pins of the scan flops and the clock gates, with the buffers that timing-driven placement
# left on the net taken out by the resizer itself, which keeps its own record of them
set enable_net [[$block findBTerm scan_en] getNet]
set buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $buffers]} {
    remove_buffers {*}$buffers
}
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend sinks [list $x $y $iterm]
}

# recursive bisection across the wider extent, at the median, into clusters of at most size items
proc bisect {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}
proc centroid {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}
proc add_enable_buffer {master name input_net x y} {
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output_net [odb::dbNet_create $::block ${name}_out]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $output_net
}

# root beside the pin, one branch buffer for each group of leaves, one leaf buffer for each
# cluster of enable pins; the repairs may size and buffer the tree, whose nets now have few
# loads, and a marked tree left the root net, which spans the die, at 350 ps of slew at SS
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_net [add_enable_buffer $scan_enable_root_buffer scan_enable_root $enable_net $root_x [expr {round($row_height * $dbu)}]]
set clusters [bisect $sinks $scan_enable_leaf_size]
set leaves {}
set index 0
foreach cluster $clusters {
    lassign [centroid $cluster] x y
    lappend leaves [list $x $y $cluster]
    incr index
}
set branches [bisect $leaves $scan_enable_branch_size]
set branch_index 0
set leaf_index 0
set leaf_fanouts {}
foreach branch $branches {
    lassign [centroid $branch] x y
    set branch_net [add_enable_buffer $scan_enable_branch_buffer scan_enable_branch_$branch_index $root_net $x $y]
    foreach leaf $branch {
        lassign $leaf leaf_x leaf_y cluster
        set leaf_net [add_enable_buffer $scan_enable_leaf_buffer scan_enable_leaf_$leaf_index $branch_net $leaf_x $leaf_y]
        foreach sink $cluster {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        lappend leaf_fanouts [llength $cluster]
        incr leaf_index
    }
    incr branch_index
}
global_connect

set report [open $report_dir/5_scan_enable_tree.txt w]
puts $report "scan_enable_buffers_removed [llength $buffers]"
puts $report "scan_enable_sinks [llength $sinks]"
puts $report "scan_enable_levels 3"
puts $report "scan_enable_root_fanout $branch_index"
puts $report "scan_enable_branch_fanout_max [tcl::mathfunc::max {*}[lmap branch $branches {llength $branch}]]"
puts $report "scan_enable_leaves $leaf_index"
puts $report "scan_enable_leaf_fanout [tcl::mathfunc::min {*}$leaf_fanouts] to [tcl::mathfunc::max {*}$leaf_fanouts]"
close $report
puts [exec cat $report_dir/5_scan_enable_tree.txt]
