set spares_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

# mix of every group, in the order the cells stand in their rows
set spare_mix {
    inv   INVx2_ASAP7_75t_L   3
    buf   BUFx2_ASAP7_75t_L   2
    nand2 NAND2x1_ASAP7_75t_L 2
    nor2  NOR2x1_ASAP7_75t_L  2
    aoi21 AOI21x1_ASAP7_75t_L 1
    aoi22 AOI22x1_ASAP7_75t_L 1
    oai21 OAI21x1_ASAP7_75t_L 1
    oai22 OAI22x1_ASAP7_75t_L 1
    mux   AO22x1_ASAP7_75t_L  1
    xor2  XOR2x1_ASAP7_75t_L  1
    flop  SDFHx1_ASAP7_75t_L  1
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_reach 15.0
set coverage_target [expr {$spare_reach - 1.0}]
set group_rows 2
set group_gap [dbu 1.0]

# keep-outs: port buffers stand within 5 um of their pins and the port registers right behind
# them; the channel beside a macro's pin edge holds the halo and the input hold buffers
set pin_band_depth 5.0
set pin_band_margin 1.0
set pin_band_gap 3.0
set pin_channel_depth 6.0

# core rows and the tap cells in them
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend row_taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# macros with their halos, and the channel beside each pin edge
set keepouts {}
set halo [dbu $macro_halo]
set channel [dbu $pin_channel_depth]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    lappend keepouts [list "macro [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [$iterm getBBox]
            lappend pins [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]
        }
    }
    set pin_x0 [tcl::mathfunc::min {*}[lmap {a b c d} $pins {set a}]]
    set pin_y0 [tcl::mathfunc::min {*}[lmap {a b c d} $pins {set b}]]
    set pin_x1 [tcl::mathfunc::max {*}[lmap {a b c d} $pins {set c}]]
    set pin_y1 [tcl::mathfunc::max {*}[lmap {a b c d} $pins {set d}]]
    set sides [list west [expr {$pin_x0 - $x0}] east [expr {$x1 - $pin_x1}] south [expr {$pin_y0 - $y0}] north [expr {$y1 - $pin_y1}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $sides] 0]
    switch $side {
        west {set edge [list [expr {$x0 - $channel}] [expr {$pin_y0 - $halo}] $x0 [expr {$pin_y1 + $halo}]]}
        east {set edge [list $x1 [expr {$pin_y0 - $halo}] [expr {$x1 + $channel}] [expr {$pin_y1 + $halo}]]}
        south {set edge [list [expr {$pin_x0 - $halo}] [expr {$y0 - $channel}] [expr {$pin_x1 + $halo}] $y0]}
        north {set edge [list [expr {$pin_x0 - $halo}] $y1 [expr {$pin_x1 + $halo}] [expr {$y1 + $channel}]]}
    }
    lappend keepouts [list "pin channel of [$inst getName] ($side)" {*}$edge]
}

# pin bands: the signal pins of each die edge, in runs with gaps under pin_band_gap
set edge_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == [$die xMin]} {
                dict lappend edge_pins west [list [$box yMin] [$box yMax]]
            } elseif {[$box xMax] == [$die xMax]} {
                dict lappend edge_pins east [list [$box yMin] [$box yMax]]
            } elseif {[$box yMin] == [$die yMin]} {
                dict lappend edge_pins south [list [$box xMin] [$box xMax]]
            } elseif {[$box yMax] == [$die yMax]} {
                dict lappend edge_pins north [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set depth [dbu $pin_band_depth]
set margin [dbu $pin_band_margin]
set bands 0
dict for {side spans} $edge_pins {
    set runs {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $runs] && $low - [lindex $runs end 1] < [dbu $pin_band_gap]} {
            lset runs end 1 [expr {max($high, [lindex $runs end 1])}]
        } else {
            lappend runs [list $low $high]
        }
    }
    foreach run $runs {
        lassign $run low high
        set low [expr {$low - $margin}]
        set high [expr {$high + $margin}]
        switch $side {
            west {set band [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
            east {set band [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
            south {set band [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
            north {set band [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
        }
        lappend keepouts [list "$side pin band" {*}$band]
        incr bands
    }
}
puts "spares: [llength $keepouts] keep-outs, $bands of them pin bands"

# group layout: the cells in sequence over group_rows rows, a tie cell ahead of each half
set sequence {}
set half [expr {([llength $spare_mix] / 3 + 1) / 2}]
set index 0
foreach {kind master count} $spare_mix {
    if {$index == 0 || $index == $half} {
        lappend sequence [list tie $spare_tie]
    }
    for {set n 0} {$n < $count} {incr n} {
        lappend sequence [list $kind $master]
    }
    incr index
}
set total_width 0
foreach entry $sequence {
    set master [$db findMaster [lindex $entry 1]]
    if {$master eq "NULL"} {
        error "spares: no master [lindex $entry 1]"
    }
    incr total_width [$master getWidth]
}

# rows of a group: each takes cells in turn until it holds its share of the width; the box
# allows for a tap cell and the site grid in every row
proc group_shape {rows} {
    set share [expr {int(ceil(double($::total_width) / $rows))}]
    set layout {}
    set widths {}
    set row 0
    set width 0
    foreach entry $::sequence {
        set cell_width [[$::db findMaster [lindex $entry 1]] getWidth]
        if {$width > 0 && $width + $cell_width > $share && $row < $rows - 1} {
            lappend widths $width
            incr row
            set width 0
        }
        lappend layout [list {*}$entry $row]
        incr width $cell_width
    }
    lappend widths $width
    set box_width [expr {[tcl::mathfunc::max {*}$widths] + 4 * $::site_dbu}]
    return [list $box_width [expr {$rows * $::row_dbu}] $layout]
}

# a box is free when every row under it spans it and it meets no keep-out and no other group
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_free {box {except -1}} {
    lassign $box x0 y0 x1 y1
    for {set y $y0} {$y < $y1} {incr y $::row_dbu} {
        if {![dict exists $::row_spans $y]} {
            return 0
        }
        set inside 0
        foreach span [dict get $::row_spans $y] {
            if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
    }
    foreach keepout $::keepouts {
        if {[overlaps $box [lrange $keepout 1 end]]} {
            return 0
        }
    }
    set index -1
    foreach group $::groups {
        if {[incr index] == $except} {
            continue
        }
        lassign [dict get $group box] gx0 gy0 gx1 gy1
        set spaced [list [expr {$gx0 - $::group_gap}] [expr {$gy0 - $::group_gap}] [expr {$gx1 + $::group_gap}] [expr {$gy1 + $::group_gap}]]
        if {[overlaps $box $spaced]} {
            return 0
        }
    }
    return 1
}

# the free box nearest a point, by Manhattan offset on a lattice of two sites by one row;
# a narrower group in more rows can stand nearer the point
set search_step [expr {2 * $site_dbu}]
set search_radius [dbu 24.0]
set offsets {}
for {set dx [expr {-$search_radius / $search_step * $search_step}]} {$dx <= $search_radius} {incr dx $search_step} {
    for {set dy [expr {-$search_radius / $row_dbu * $row_dbu}]} {$dy <= $search_radius} {incr dy $row_dbu} {
        if {abs($dx) + abs($dy) <= $search_radius} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
}
set offsets [lsort -integer -index 0 $offsets]
set shapes {}
for {set rows $group_rows} {$rows <= $spare_group_max_rows} {incr rows} {
    lappend shapes [group_shape $rows]
}
proc free_group_near {x y} {
    set origin_y [$::core yMin]
    foreach offset $::offsets {
        lassign $offset distance dx dy
        foreach shape $::shapes {
            lassign $shape width height layout
            set x0 [expr {($x + $dx - $width / 2) / $::site_dbu * $::site_dbu}]
            set y0 [expr {$origin_y + ($y + $dy - $height / 2 - $origin_y) / $::row_dbu * $::row_dbu}]
            set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
            if {[box_free $box]} {
                return [dict create box $box layout $layout]
            }
        }
    }
    return ""
}

proc box_distance {box x y} {
    lassign $box x0 y0 x1 y1
    expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}
}

# grid: with groups as boxes w by h at pitch p, the farthest point of a cell lies
# p - (w + h) / 2 from its nearest group; the pitch is set to leave coverage_target there
lassign [lindex $shapes 0] group_width group_height
set pitch [expr {[dbu $coverage_target] + ($group_width + $group_height) / 2}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set pitch_x [expr {[$core dx] / $columns}]
set pitch_y [expr {[$core dy] / $grid_rows}]

# a grid point whose free place lies more than a quarter pitch away, inside a macro for one, is
# left to the coverage pass below; moved, it would crowd the group of its neighbour
set groups {}
set grid_shift [expr {$pitch / 4}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + ($column * 2 + 1) * $pitch_x / 2}]
        set y [expr {[$core yMin] + ($row * 2 + 1) * $pitch_y / 2}]
        set group [free_group_near $x $y]
        if {$group ne "" && [box_distance [dict get $group box] $x $y] <= $grid_shift} {
            lappend groups $group
        }
    }
}
set grid_groups [llength $groups]

# coverage: sample points on the rows about 1 um apart, each with its distance to the nearest
# group; where the grid leaves a point beyond the target, a group is added next to it
set points {}
set sample [dbu 1.0]
set row_index 0
foreach y [lsort -integer [dict keys $row_spans]] {
    if {$row_index % 4 == 0} {
        foreach span [dict get $row_spans $y] {
            for {set x [expr {[lindex $span 0] + $sample / 2}]} {$x < [lindex $span 1]} {incr x $sample} {
                lappend points [list $x [expr {$y + $row_dbu / 2}]]
            }
        }
    }
    incr row_index
}
set nearest {}
foreach point $points {
    lassign $point x y
    set best ""
    foreach group $groups {
        set distance [box_distance [dict get $group box] $x $y]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    lappend nearest $best
}
while {1} {
    set worst [tcl::mathfunc::max {*}$nearest]
    if {$worst <= [dbu $coverage_target]} {
        break
    }
    lassign [lindex $points [lsearch -exact -integer $nearest $worst]] x y
    set group [free_group_near $x $y]
    if {$group eq ""} {
        error "spares: no free place for a group within [microns $search_radius] um of ([microns $x], [microns $y])"
    }
    set box [dict get $group box]
    if {[box_distance $box $x $y] >= $worst} {
        error "spares: ([microns $x], [microns $y]) stays [microns $worst] um from every group"
    }
    lappend groups $group
    set index 0
    foreach point $points {
        set distance [box_distance $box {*}$point]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
        incr index
    }
}
puts "spares: $grid_groups groups on a grid of $columns by $grid_rows at [microns $pitch_x] by [microns $pitch_y] um,\
[expr {[llength $groups] - $grid_groups}] added for coverage; farthest row point [microns $worst] um from a group"

# numbering row-major from the south-west, by grid row and then by x
set numbered {}
foreach group $groups {
    lassign [dict get $group box] x0 y0 x1 y1
    set row [expr {min($grid_rows - 1, int((($y0 + $y1) / 2 - [$core yMin]) / $pitch_y))}]
    lappend numbered [list $row $x0 $group]
}
set groups [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $numbered]] {lindex $entry 2}]

# cells side by side from the left of each row of the box, stepping over tap cells
proc place_in_row {inst x y} {
    set span ""
    foreach candidate [dict get $::row_spans $y] {
        if {[lindex $candidate 0] <= $x && $x < [lindex $candidate 1]} {
            set span $candidate
        }
    }
    if {$span eq ""} {
        error "spares: no row under [$inst getName] at ([microns $x], [microns $y])"
    }
    set width [[$inst getMaster] getWidth]
    set origin [lindex $span 0]
    set x [expr {$origin + ($x - $origin + $::site_dbu - 1) / $::site_dbu * $::site_dbu}]
    set taps [expr {[dict exists $::row_taps $y] ? [dict get $::row_taps $y] : {}}]
    foreach tap [lsort -integer -index 0 $taps] {
        lassign $tap tap_x0 tap_x1
        if {$x < $tap_x1 && $tap_x0 < $x + $width} {
            set x [expr {$origin + ($tap_x1 - $origin + $::site_dbu - 1) / $::site_dbu * $::site_dbu}]
        }
    }
    if {$x + $width > [lindex $span 1]} {
        error "spares: [$inst getName] runs past the end of its row at y [microns $y]"
    }
    $inst setOrient [lindex $span 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return [expr {$x + $width}]
}

set clock_net [[$block findBTerm clk_core] getNet]
set spare_cells {}
set tie_nets {}
set table {}
set number 0
foreach group $groups {
    lassign [dict get $group box] x0 y0 x1 y1
    set prefix [format spare_g%02d $number]
    set cursor {}
    set counts {}
    set tie ""
    set cells 0
    foreach entry [dict get $group layout] {
        lassign $entry kind master row
        set n [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        dict set counts $kind [expr {$n + 1}]
        set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$n]
        set y [expr {$y0 + $row * $row_dbu}]
        dict set cursor $row [place_in_row $inst [expr {[dict exists $cursor $row] ? [dict get $cursor $row] : $x0}] $y]
        lappend spare_cells $inst
        if {$kind eq "tie"} {
            set tie [odb::dbNet_create $block ${prefix}_tie_low_$n]
            [$inst findITerm L] connect $tie
            lappend tie_nets $tie
            continue
        }
        incr cells
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            $iterm connect [expr {[$mterm getName] eq "CLK" ? $clock_net : $tie}]
        }
    }
    set bounds [lmap inst [lrange $spare_cells end-[expr {[llength [dict get $group layout]] - 1}] end] {$inst getBBox}]
    set gx0 [tcl::mathfunc::min {*}[lmap box $bounds {$box xMin}]]
    set gy0 [tcl::mathfunc::min {*}[lmap box $bounds {$box yMin}]]
    set gx1 [tcl::mathfunc::max {*}[lmap box $bounds {$box xMax}]]
    set gy1 [tcl::mathfunc::max {*}[lmap box $bounds {$box yMax}]]
    lappend table [format "%4d %8.2f %8.2f %5d %6d %6d" $number [expr {($gx0 + $gx1) / 2.0 / $dbu}] \
        [expr {($gy0 + $gy1) / 2.0 / $dbu}] [expr {($gy1 - $gy0) / $row_dbu}] $cells [dict get $counts tie]]
    dict set group placed [list $gx0 $gy0 $gx1 $gy1]
    lset groups $number $group
    incr number
}

# metal revision: each bit's tie-high and tie-low pair side by side, in the row above or below
# the group nearest the centre of the core, so that a metal change can move the bit between them
set revision {}
set revision_count {TIEHIx1_ASAP7_75t_L 0 TIELOx1_ASAP7_75t_L 0}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string first u_revision [$inst getName]] >= 0 && $master in {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
        dict set revision [regsub {\.[^.]*$} [$inst getName] {}] $master $inst
        dict incr revision_count $master
    }
}
dict for {master count} $revision_count {
    if {$count != 4} {
        error "spares: $count instances of $master with u_revision in their names, not 4 (the metal revision pairs)"
    }
}
set revision_cells {}
foreach bit [lsort -dictionary [dict keys $revision]] {
    set pair [dict get $revision $bit]
    if {[dict size $pair] != 2} {
        error "spares: $bit holds [join [dict keys $pair] { and }], not one tie-high and one tie-low cell"
    }
    lappend revision_cells [dict get $pair TIEHIx1_ASAP7_75t_L] [dict get $pair TIELOx1_ASAP7_75t_L]
}
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set central ""
set index 0
foreach group $groups {
    set distance [box_distance [dict get $group placed] $centre_x $centre_y]
    if {$central eq "" || $distance < $best} {
        set central $index
        set best $distance
    }
    incr index
}
lassign [dict get [lindex $groups $central] placed] gx0 gy0 gx1 gy1
set revision_width [expr {4 * $site_dbu}]
foreach inst $revision_cells {
    incr revision_width [[$inst getMaster] getWidth]
}
set revision_row ""
foreach y [list $gy1 [expr {$gy0 - $row_dbu}]] {
    if {[box_free [list $gx0 $y [expr {$gx0 + $revision_width}] [expr {$y + $row_dbu}]] $central]} {
        set revision_row $y
        break
    }
}
if {$revision_row eq ""} {
    error "spares: no free row beside group [format %02d $central] for the metal revision cells"
}
set x $gx0
foreach inst $revision_cells {
    set x [place_in_row $inst $x $revision_row]
}
puts [format "spares: metal revision cells beside group %02d at (%s, %s)" $central [microns $gx0] [microns $revision_row]]

# supplies first, since global_connect skips dont_touch cells; the spare flops stay unmarked,
# because the tree builder stops on a dont_touch sink (ODB-0370)
global_connect
foreach inst [concat $spare_cells $revision_cells] {
    if {![string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
foreach inst $revision_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# group table
set spares 0
foreach {kind master count} $spare_mix {
    incr spares [expr {$count * [llength $groups]}]
}
set report [open $report_dir/5_spares.txt w]
puts $report "group centre_x_um centre_y_um rows cells ties"
puts $report [join $table \n]
puts $report "groups [llength $groups]"
puts $report "spare_cells $spares"
puts $report "tie_cells [llength $tie_nets]"
puts $report "mix [join [lmap {kind master count} $spare_mix {list $kind $master $count}] {, }]"
puts $report "farthest_row_point_um [microns $worst]"
puts $report [format "seconds %.1f" [expr {([clock milliseconds] - $spares_start) / 1000.0}]]
close $report
puts [exec cat $report_dir/5_spares.txt]
