source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set spare_reach 15.0
set spare_share_min 0.01
set spare_share_max 0.02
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
set pin_band_depth 5.0
set pin_band_margin 1.0
set pin_band_gap 3.0
set pin_channel_depth 6.0
set register_pattern {^(DFF|SDF|DHL|DLL|ICG)}

# spares that a metal revision took into its logic, one name a line
set used {}
if {[info exists ::env(CHECK_SPARES_USED)]} {
    if {![file readable $::env(CHECK_SPARES_USED)]} {
        puts "FAIL no list of used spares $::env(CHECK_SPARES_USED)"
        puts "check_spares: 1 failures (not run)"
        exit 1
    }
    set channel [open $::env(CHECK_SPARES_USED)]
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} {
            dict set used [string trim $line] 1
        }
    }
    close $channel
}

set failures {}
set failure_count 0
proc fail {message {count 1}} {
    lappend ::failures $message
    incr ::failure_count $count
}
proc finish {summary} {
    if {[llength $::failures]} {
        foreach failure $::failures {
            puts "FAIL $failure"
        }
        puts "check_spares: $::failure_count failures ($summary)"
        exit 1
    }
    puts "check_spares: pass ($summary)"
    exit 0
}
if {![file exists $database]} {
    fail "no database $database"
    finish "not run"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}
proc microns {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}
proc box_of {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}
proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc listed {messages {limit 5}} {
    foreach message [lrange $messages 0 [expr {$limit - 1}]] {
        fail $message
    }
    if {[llength $messages] > $limit} {
        fail "and [expr {[llength $messages] - $limit}] more of the kind above" [expr {[llength $messages] - $limit}]
    }
}

# spare cells by group and kind
set groups {}
set revision {}
set registers {}
set placed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    incr placed_cells
    if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} $name -> number kind index]} {
        dict lappend groups [scan $number %d] [list $kind $inst]
    } elseif {[string match spare_* $name]} {
        fail "$name does not follow spare_g<NN>_<kind>_<n>"
    } elseif {[string first u_revision $name] >= 0 && [$master getName] in {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
        dict set revision [regsub {\.[^.]*$} $name {}] [$master getName] $inst
    } elseif {[regexp $register_pattern [$master getName]]} {
        lappend registers $inst
    }
}

# every group numbered in turn and holding the whole mix
set group_count [expr {[dict size $groups] ? [tcl::mathfunc::max {*}[dict keys $groups]] + 1 : 0}]
if {$group_count == 0} {
    fail "no spare cells"
}
set mix_masters [list tie $spare_tie]
foreach {kind master count} $spare_mix {
    dict set mix_masters $kind $master
}
set spare_cells 0
set tie_cells 0
set group_boxes {}
set wrong {}
for {set number 0} {$number < $group_count} {incr number} {
    set label [format %02d $number]
    if {![dict exists $groups $number]} {
        fail "group $label is missing"
        continue
    }
    set counts {}
    foreach entry [dict get $groups $number] {
        lassign $entry kind inst
        dict incr counts $kind
        if {![dict exists $mix_masters $kind]} {
            lappend wrong "[$inst getName] is of no kind in the mix"
            continue
        }
        set wanted [dict get $mix_masters $kind]
        if {[[$inst getMaster] getName] ne $wanted} {
            lappend wrong "[$inst getName] is a [[$inst getMaster] getName], not a $wanted"
        }
    }
    foreach {kind master count} $spare_mix {
        set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$found != $count} {
            fail "group $label holds $found $kind cells, not $count"
        }
        incr spare_cells $found
    }
    set ties [expr {[dict exists $counts tie] ? [dict get $counts tie] : 0}]
    if {$ties < 1 || $ties > 2} {
        fail "group $label holds $ties tie cells, not one or two"
    }
    incr tie_cells $ties
    dict set group_boxes $number [box_of [lmap entry [dict get $groups $number] {lindex $entry 1}]]
}
listed $wrong

# fixed, kept and tied: inputs on a tie net (the flop's clock on the tree), outputs open
proc tie_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] getMaster] getName]
        }
    }
    return ""
}
proc clock_source {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set unfixed {}
set untouched {}
set open_inputs {}
set loaded_outputs {}
set clocks {}
set unused_outputs {}
set tied_inputs {}
set left {}
set used_found {}
dict for {number entries} $groups {
    foreach entry $entries {
        lassign $entry kind inst
        set name [$inst getName]
        set in_use [dict exists $used $name]
        if {$in_use} {
            dict set used_found $name 1
        } else {
            dict incr left $kind
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend unfixed "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$kind ne "flop" && ![$inst isDoNotTouch]} {
            lappend untouched "$name is not dont_touch"
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            set pin "$name/[$mterm getName]"
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$kind eq "tie"} {
                    if {$net eq "NULL" || ![$net isDoNotTouch]} {
                        lappend untouched "the net of $pin is missing or not dont_touch"
                    }
                    continue
                }
                set loaded [expr {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])}]
                if {$in_use && !$loaded} {
                    lappend unused_outputs "$pin of a used spare drives no load"
                } elseif {!$in_use && $loaded} {
                    lappend loaded_outputs "$pin drives [$net getName], which has a load"
                }
            } elseif {$kind eq "flop" && [$mterm getName] eq "CLK"} {
                set source [expr {$net eq "NULL" ? "" : [clock_source $net]}]
                if {$source ne "clk_core"} {
                    lappend clocks "$pin is not clocked from clk_core through the tree ([expr {$source eq "" ? "open" : $source}])"
                }
            } elseif {$in_use} {
                if {$net eq "NULL" || [tie_driver $net] ne ""} {
                    lappend tied_inputs "$pin of a used spare is [expr {$net eq "NULL" ? "open" : "on a tie net"}]"
                }
            } elseif {[tie_driver $net] ne $spare_tie} {
                lappend open_inputs "$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not a tie-low net"
            }
        }
    }
}
foreach name [dict keys $used] {
    if {![dict exists $used_found $name]} {
        lappend unused_outputs "used spare $name is no spare cell of the layout"
    }
}
foreach messages [list $unfixed $untouched $open_inputs $loaded_outputs $clocks $unused_outputs $tied_inputs] {
    listed $messages
}

# count against the placed cells, fill and taps left out
set share [expr {$placed_cells ? double($spare_cells) / $placed_cells : 0}]
if {$share < $spare_share_min || $share > $spare_share_max} {
    fail [format "%d spare cells are %.2f%% of %d placed cells, outside %.0f to %.0f%%" $spare_cells [expr {100 * $share}] \
        $placed_cells [expr {100 * $spare_share_min}] [expr {100 * $spare_share_max}]]
}

# keep-outs: macro halos, the channel beside each macro's pin edge, and the pin bands
set keepouts {}
set halo [dbu $macro_halo]
set channel [dbu $pin_channel_depth]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    lappend keepouts [list "the halo of [$inst getName]" [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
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
    lappend keepouts [list "the pin channel of [$inst getName]" {*}$edge]
}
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
        lappend keepouts [list "the $side pin band ([microns $low] to [microns $high] um)" {*}$band]
    }
}
dict for {number box} $group_boxes {
    foreach keepout $keepouts {
        if {[overlaps $box [lrange $keepout 1 end]]} {
            fail "group [format %02d $number] lies in [lindex $keepout 0]"
        }
    }
}

# farthest register from the box of its nearest group, Manhattan
set farthest -1
set farthest_name ""
set farthest_group ""
set far {}
set unplaced {}
foreach inst $registers {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend unplaced "register [$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    dict for {number group_box} $group_boxes {
        lassign $group_box x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $number
        }
    }
    if {$best eq ""} {
        break
    }
    if {$best > [dbu $spare_reach]} {
        lappend far [list $best "register [$inst getName] is [microns $best] um from group [format %02d $nearest], its nearest"]
    }
    if {$best > $farthest} {
        set farthest $best
        set farthest_name [$inst getName]
        set farthest_group $nearest
    }
}
if {![llength $registers]} {
    fail "no registers"
}
listed $unplaced
listed [lmap entry [lsort -integer -decreasing -index 0 $far] {lindex $entry 1}]

# metal revision: four tie-high and tie-low pairs, each pair abutted in one row, fixed and kept
set revision_count {TIEHIx1_ASAP7_75t_L 0 TIELOx1_ASAP7_75t_L 0}
dict for {bit pair} $revision {
    dict for {master inst} $pair {
        dict incr revision_count $master
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "[$inst getName] is [$inst getPlacementStatus], not fixed"
        }
        if {![$inst isDoNotTouch]} {
            fail "[$inst getName] is not dont_touch"
        }
    }
    if {[dict size $pair] != 2} {
        fail "metal revision $bit lacks its [expr {[dict exists $pair TIEHIx1_ASAP7_75t_L] ? "tie-low" : "tie-high"}] cell"
        continue
    }
    set high [[dict get $pair TIEHIx1_ASAP7_75t_L] getBBox]
    set low [[dict get $pair TIELOx1_ASAP7_75t_L] getBBox]
    if {[$high yMin] != [$low yMin] || ([$high xMax] != [$low xMin] && [$low xMax] != [$high xMin])} {
        fail "metal revision $bit: its tie-high and tie-low cells are not side by side"
    }
}
dict for {master count} $revision_count {
    if {$count != 4} {
        fail "$count metal revision cells of $master, not 4"
    }
}

set summary [format "%s: %d groups, %d spare cells (%.2f%% of %d placed cells), %d tie cells, %d metal revision pairs" \
    [file tail $database] $group_count $spare_cells [expr {100 * $share}] $placed_cells $tie_cells [dict size $revision]]
if {$farthest >= 0} {
    append summary [format "; farthest of %d registers %s um (Manhattan, to the group's box) from group %02d (%s)" \
        [llength $registers] [microns $farthest] $farthest_group $farthest_name]
}
if {[dict size $used]} {
    set kinds {}
    foreach {kind master count} $spare_mix {
        lappend kinds "$kind [expr {[dict exists $left $kind] ? [dict get $left $kind] : 0}]"
    }
    append summary "; [dict size $used_found] used by metal revisions, left: [join $kinds {, }]"
}
finish $summary
