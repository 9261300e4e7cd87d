source flow/settings.tcl

proc fail {message} {
    puts stderr "report_area: $message"
    exit 1
}
proc readable {path what} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "no $what at $path"
    }
    return $path
}
if {![info exists ::env(REPORT_DB)]} {
    fail "REPORT_DB names no database"
}
set database [readable $::env(REPORT_DB) database]
set netlist [readable [expr {[info exists ::env(REPORT_NETLIST)] ? $::env(REPORT_NETLIST) : "$synth_dir/$design.v"}] netlist]
set bin_size [expr {[info exists ::env(REPORT_BIN_UM)] ? $::env(REPORT_BIN_UM) : 10.0}]
if {![string is double -strict $bin_size] || $bin_size <= 0} {
    fail "REPORT_BIN_UM '$bin_size' is not a size in um"
}
set densest_count 10
set pin_band_depth 5.0
set pin_band_margin 1.0
puts "database $database"
puts "netlist $netlist"

# global route usage by layer, from the last final congestion report of the stage log
if {[info exists ::env(REPORT_GROUTE_LOG)]} {
    set log [readable $::env(REPORT_GROUTE_LOG) "global route log"]
    set channel [open $log]
    set lines [split [read $channel] \n]
    close $channel
    set starts [lsearch -all -regexp $lines {GRT-0096\] Final congestion report}]
    if {![llength $starts]} {
        fail "$log holds no final congestion report (GRT-0096)"
    }
    set index [expr {[lindex $starts end] + 1}]
    if {![regexp {^Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total Overflow} [lindex $lines $index]]} {
        fail "$log: congestion report header not found: '[lindex $lines $index]'"
    }
    incr index 2
    set row {^(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$}
    set layers {}
    set demand_sum 0
    while {![string match ----* [lindex $lines $index]]} {
        if {$index >= [llength $lines]} {
            fail "$log: congestion report ends before its total"
        }
        if {![regexp $row [lindex $lines $index] -> layer resource demand usage max_h max_v overflow]} {
            fail "$log: unparsed congestion report line '[lindex $lines $index]'"
        }
        lappend layers [list $layer $resource $demand $usage $overflow]
        incr demand_sum $demand
        incr index
    }
    incr index
    if {![regexp $row [lindex $lines $index] -> total resource demand usage max_h max_v overflow] || $total ne "Total"} {
        fail "$log: congestion report total not found: '[lindex $lines $index]'"
    }
    if {![llength $layers] || $demand_sum != $demand} {
        fail "$log: layer demands add up to $demand_sum, the total gives $demand"
    }
    puts "groute_log $log"
    puts "groute_congestion_reports [llength $starts]"
    foreach entry [concat $layers [list [list total $resource $demand $usage $overflow]]] {
        lassign $entry layer resource demand usage overflow
        puts "groute_${layer}_resource $resource"
        puts "groute_${layer}_demand $demand"
        puts "groute_${layer}_usage_pct $usage"
        puts "groute_${layer}_overflow $overflow"
    }
} else {
    puts "groute_log not_given"
}

# synthesised netlist: instance names and masters
set channel [open $netlist]
set text [read $channel]
close $channel
set synth_master {}
foreach {line master name} [regexp -all -line -inline {^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_$][\w$]*)\s*\($} $text] {
    if {$master ni {module input output inout wire reg assign}} {
        dict set synth_master [string trimleft $name \\] $master
    }
}
unset text
if {![dict size $synth_master]} {
    fail "$netlist holds no cell instances"
}

read_db $database
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set dbu2 [expr {double($dbu) * $dbu}]
proc master_area {master} {
    expr {[$master getWidth] * double([$master getHeight]) / $::dbu2}
}
proc plain_name {inst} {
    string map {\\[ [ \\] ]} [$inst getName]
}

# kinds of the cells that the flow adds, by the names that its stages and the resizer give them
set added_kinds {
    clock_tree       {^(clkbuf_|clkload\d|delaybuf_|clock_trunk_|clock_macro_buffer_)}
    port_buffers     {^port_buffer_}
    hold_buffers     {^hold\d+$}
    scan_enable_tree {^scan_enable_(root|branch_|leaf_)}
    scan_out_buffers {^scan_out_buffer_}
    spares           {^spare_g}
    repair_buffers   {^(place|wire|load_slew|max_cap|max_length|fanout|split|rebuffer|buffer|clone)\d+$}
}
set kinds [concat taps [dict keys $added_kinds] other scan_flops resized removed]
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
set synth_area 0.0
set cell_area 0.0
set fill_area 0.0
set revision_count 0
set revision_area 0.0
set other_names {}
set found {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set found [plain_name $inst] 1
        continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        set fill_area [expr {$fill_area + [master_area $master]}]
        continue
    }
    set name [plain_name $inst]
    set cell_size [master_area $master]
    if {$type eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[dict exists $synth_master $name]} {
        dict set found $name 1
        set synth_cell [$db findMaster [dict get $synth_master $name]]
        if {$synth_cell eq "NULL"} {
            fail "$database has no master [dict get $synth_master $name] for $name"
        }
        set kind logic
        if {[$synth_cell getName] ne [$master getName]} {
            set kind [expr {[string match DFF* [$synth_cell getName]] && [string match SDF* [$master getName]] ? "scan_flops" : "resized"}]
            incr count($kind)
            set area($kind) [expr {$area($kind) + $cell_size - [master_area $synth_cell]}]
        }
        if {[string match u_revision.* $name]} {
            incr revision_count
            set revision_area [expr {$revision_area + $cell_size}]
        }
    } else {
        set kind other
        dict for {candidate pattern} $added_kinds {
            if {[regexp $pattern $name]} {
                set kind $candidate
                break
            }
        }
        if {$kind eq "other" && [llength $other_names] < 5} {
            lappend other_names $name
        }
    }
    if {$kind ni {logic scan_flops resized}} {
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_size}]
    }
    if {$kind ne "taps"} {
        set cell_area [expr {$cell_area + $cell_size}]
    }
    lappend cells [list $inst $kind $cell_size]
}
dict for {name master_name} $synth_master {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "$database has no master $master_name for $name"
    }
    if {[$master isBlock]} {
        if {![dict exists $found $name]} {
            fail "macro $name of the netlist is not in $database"
        }
        continue
    }
    set synth_area [expr {$synth_area + [master_area $master]}]
    if {![dict exists $found $name]} {
        incr count(removed)
        set area(removed) [expr {$area(removed) - [master_area $master]}]
    }
}

# the kinds must account for every square micron between the netlist and the database
set accounted $synth_area
foreach kind $kinds {
    if {$kind ne "taps"} {
        set accounted [expr {$accounted + $area($kind)}]
    }
}
if {abs($accounted - $cell_area) > 0.01} {
    fail [format "the kinds account for %.3f um2 of cells, the database holds %.3f" $accounted $cell_area]
}
puts "synth_cells [dict size $synth_master]"
puts [format "synth_cell_area_um2 %.1f" $synth_area]
puts [format "cell_area_um2 %.1f" $cell_area]
puts [format "added_area_um2 %.1f" [expr {$cell_area - $synth_area}]]
foreach kind $kinds {
    puts "${kind}_count $count($kind)"
    puts [format "%s_area_um2 %.1f" $kind $area($kind)]
}
if {[llength $other_names]} {
    puts "other_names [join $other_names { }]"
}
puts "revision_cells_count $revision_count"
puts [format "revision_cells_area_um2 %.1f" $revision_area]
puts [format "fill_area_um2 %.1f" $fill_area]

# unit of each synthesised cell: its own name where the netlist keeps the hierarchy, otherwise
# that of the first named cell that it feeds, found backwards from every named cell at once;
# the search runs through the repair and hold buffers but labels them by their kind
proc unit_of {name} {
    set parts [split [regsub -all {\[\d+\]} [regsub {\$.*} $name {}] {}] .]
    if {[llength $parts] == 1} {
        return top.[lindex $parts 0]
    }
    join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .
}
set queue {}
foreach entry $cells {
    lassign $entry inst kind
    set id [$inst getId]
    set kind_of($id) $kind
    if {$kind in {logic scan_flops resized} && ![regexp {^[_$]} [plain_name $inst]]} {
        set label($id) [unit_of [plain_name $inst]]
        lappend queue $inst $label($id)
    }
}
for {set index 0} {$index < [llength $queue]} {incr index 2} {
    set inst [lindex $queue $index]
    set unit [lindex $queue $index+1]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked] || [set net [$iterm getNet]] eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set source [$driver getInst]
        set id [$source getId]
        if {[info exists label($id)] || [info exists reached($id)] || ![info exists kind_of($id)]
                || $kind_of($id) ni {logic scan_flops resized repair_buffers hold_buffers}} {
            continue
        }
        set reached($id) 1
        if {$kind_of($id) in {logic scan_flops resized}} {
            set label($id) $unit
        }
        lappend queue $source $unit
    }
}

# free row area: the rows less their tap cells
set core [$block getCoreArea]
set columns [expr {max(1, round([$core dx] / ($bin_size * $dbu)))}]
set bin_rows [expr {max(1, round([$core dy] / ($bin_size * $dbu)))}]
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($bin_rows)}]
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0)) / $::dbu2}
}
proc bin_box {column row} {
    set x0 [expr {[$::core xMin] + $column * $::bin_width}]
    set y0 [expr {[$::core yMin] + $row * $::bin_height}]
    list $x0 $y0 [expr {$x0 + $::bin_width}] [expr {$y0 + $::bin_height}]
}
proc add {name key value} {
    upvar #0 $name table
    set table($key) [expr {([info exists table($key)] ? $table($key) : 0.0) + $value}]
}
proc box_of {rect} {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# regions of the floorplan: thirds of the core, the macro row, and a band along the pins of each edge
set die [$block getDieArea]
set regions [dict create core [box_of $core]]
foreach {name low high} {south_third 0 1 middle_third 1 2 north_third 2 3} {
    dict set regions $name [list [$core xMin] [expr {[$core yMin] + $low * [$core dy] / 3.0}] \
        [$core xMax] [expr {[$core yMin] + $high * [$core dy] / 3.0}]]
}
set macro_low {}
set macro_high {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_low [[$inst getBBox] yMin]
        lappend macro_high [[$inst getBBox] yMax]
    }
}
if {[llength $macro_low]} {
    dict set regions macro_row [list [$core xMin] [tcl::mathfunc::min {*}$macro_low] [$core xMax] [tcl::mathfunc::max {*}$macro_high]]
}
set edge_spans {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                dict lappend edge_spans west [$box yMin] [$box yMax]
            } elseif {[$box xMax] == [$die xMax]} {
                dict lappend edge_spans east [$box yMin] [$box yMax]
            } elseif {[$box yMin] == [$die yMin]} {
                dict lappend edge_spans south [$box xMin] [$box xMax]
            } elseif {[$box yMax] == [$die yMax]} {
                dict lappend edge_spans north [$box xMin] [$box xMax]
            }
        }
    }
}
set depth [expr {$pin_band_depth * $dbu}]
set margin [expr {$pin_band_margin * $dbu}]
dict for {side spans} $edge_spans {
    set low [expr {[tcl::mathfunc::min {*}$spans] - $margin}]
    set high [expr {[tcl::mathfunc::max {*}$spans] + $margin}]
    switch $side {
        west {set band [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
        east {set band [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
        south {set band [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
        north {set band [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
    }
    lassign $band x0 y0 x1 y1
    dict set regions ${side}_pin_band [list [expr {max($x0, [$core xMin])}] [expr {max($y0, [$core yMin])}] \
        [expr {min($x1, [$core xMax])}] [expr {min($y1, [$core yMax])}]]
}

# row area of every bin and region
foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    set first [expr {max(0, int(([lindex $box 1] - [$core yMin]) / $bin_height))}]
    set last [expr {min($bin_rows - 1, int(([lindex $box 3] - [$core yMin]) / $bin_height))}]
    for {set bin_row $first} {$bin_row <= $last} {incr bin_row} {
        for {set column 0} {$column < $columns} {incr column} {
            add free $column,$bin_row [overlap $box [bin_box $column $bin_row]]
        }
    }
    dict for {name region} $regions {
        add free $name [overlap $box $region]
    }
}

# cell area of every bin and region, by unit or kind, at the cell's centre
proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1}
}
set placed_cells {}
set unplaced 0
foreach entry $cells {
    lassign $entry inst kind cell_size
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set id [$inst getId]
    set box [box_of [$inst getBBox]]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $bin_width)))}]
    set bin $column,[expr {max(0, min($bin_rows - 1, int(($y - [$core yMin]) / $bin_height)))}]
    set names [list $bin]
    dict for {name region} $regions {
        if {[inside $x $y $region]} {
            lappend names $name
        }
    }
    if {$kind eq "taps"} {
        foreach name $names {
            add free $name [expr {-$cell_size}]
        }
        continue
    }
    if {[info exists label($id)]} {
        set unit $label($id)
    } elseif {$kind in {logic scan_flops resized}} {
        set unit unassigned_logic
    } else {
        set unit $kind
    }
    foreach name $names {
        add used $name $cell_size
        add share "$name $unit" $cell_size
    }
    lappend placed_cells [list $unit $bin $cell_size $x $y]
}

if {$unplaced} {
    fail "$unplaced cells of $database are not placed"
}

proc density {name} {
    if {![info exists ::free($name)] || $::free($name) <= 0.0} {
        return none
    }
    expr {([info exists ::used($name)] ? $::used($name) : 0.0) / $::free($name)}
}
proc rounded {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}
proc leading_units {name count} {
    set units {}
    foreach key [array names ::share "$name *"] {
        lappend units [list [lindex $key 1] $::share($key)]
    }
    set words {}
    foreach entry [lrange [lsort -real -decreasing -index 1 $units] 0 [expr {$count - 1}]] {
        lappend words [lindex $entry 0] [format %.0f%% [expr {100.0 * [lindex $entry 1] / $::used($name)}]]
    }
    return $words
}

# density of the regions
dict for {name region} $regions {
    lassign $region x0 y0 x1 y1
    puts [format "region_%s_um %.2f %.2f %.2f %.2f" $name [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    puts [format "region_%s_free_row_area_um2 %.1f" $name [expr {[info exists free($name)] ? $free($name) : 0.0}]]
    puts [format "region_%s_cell_area_um2 %.1f" $name [expr {[info exists used($name)] ? $used($name) : 0.0}]]
    puts "region_${name}_density [rounded [density $name]]"
    if {[info exists used($name)]} {
        puts "region_${name}_units [leading_units $name 4]"
    }
}

# density of the bins, south row first; bins with less than a quarter of their area in free rows
# are left out of the ranking, since a sliver of row beside a macro reads as full
puts [format "density_bins %d %d" $columns $bin_rows]
puts [format "density_bin_um %.2f %.2f" [expr {$bin_width / $dbu}] [expr {$bin_height / $dbu}]]
set ranking {}
for {set row 0} {$row < $bin_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set bin $column,$row
        puts "density_bin_c${column}_r$row [rounded [density $bin]]"
        if {[info exists free($bin)] && $free($bin) >= 0.25 * [overlap [bin_box $column $row] [bin_box $column $row]]} {
            lappend ranking [list $bin [density $bin]]
        }
    }
}
set rank 0
foreach entry [lrange [lsort -real -decreasing -index 1 $ranking] 0 [expr {$densest_count - 1}]] {
    lassign [split [lindex $entry 0] ,] column row
    lassign [bin_box $column $row] x0 y0 x1 y1
    puts [format "densest_%d c%d_r%d %.1f-%.1f %.1f-%.1f %.3f %s" [incr rank] $column $row [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] \
        [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] [lindex $entry 1] [leading_units [lindex $entry 0] 3]]
}

# units: area, the mean density of the bins that hold their cells, weighted by area, and centre
foreach entry $placed_cells {
    lassign $entry unit bin cell_size x y
    if {[density $bin] eq "none"} {
        fail "a cell of $unit stands in bin $bin, which holds no free row"
    }
    add unit_area $unit $cell_size
    add unit_weighted $unit [expr {$cell_size * [density $bin]}]
    add unit_x $unit [expr {$cell_size * $x}]
    add unit_y $unit [expr {$cell_size * $y}]
}
set units [lsort -real -decreasing -stride 2 -index 1 [array get unit_area]]
foreach {unit size} $units {
    puts [format "unit_%s_area_um2 %.1f" $unit $size]
    puts [format "unit_%s_density %.3f" $unit [expr {$unit_weighted($unit) / $size}]]
    puts [format "unit_%s_centre_um %.1f %.1f" $unit [expr {$unit_x($unit) / $size / $dbu}] [expr {$unit_y($unit) / $size / $dbu}]]
}
