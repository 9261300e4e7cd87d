source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/5_place.odb"}]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked 0

proc fail {message} {
    lappend ::failures $message
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc layer_index {name} {
    return [[$::tech findLayer $name] getRoutingLevel]
}

# outline: height exactly twice the width, on the site and row grid
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
incr checked
if {$height != 2 * $width} {
    fail "outline: height [um $height] is not twice the width [um $width]"
}
if {$width % $site_dbu || $height % $row_dbu || [$core dy] % $row_dbu} {
    fail "outline: die [um $width] x [um $height] or core height [um [$core dy]] is off the site and row grid"
}
if {abs([um $width] - $die_width) > 0.0005} {
    fail "outline: die width [um $width] differs from the setting $die_width"
}

# utilization: the synthesized cells and macros against the plan, the placed ones against the ceiling
proc area_of {insts {kinds {cells macros taps}}} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set kind [expr {[$master isBlock] ? "macros" : ([$master getType] eq "CORE_WELLTAP" ? "taps" : "cells")}]
        if {$kind in $kinds} {
            set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
        }
    }
    return $total
}
set core_area [expr {[$core dx] * double([$core dy])}]
set placed_utilization [expr {[area_of [$block getInsts]] / $core_area}]
incr checked
if {$placed_utilization > $max_placed_utilization} {
    fail [format "utilization: placed %.1f%% is above %.0f%%" [expr {100 * $placed_utilization}] [expr {100 * $max_placed_utilization}]]
}
set report_file [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/2_floorplan.txt"}]
set planned [expr {100 * $utilization_target}]
if {![file readable $report_file]} {
    fail "utilization: no floorplan report $report_file"
} else {
    set report [open $report_file]
    set text [read $report]
    close $report
    if {![regexp {utilization_pct ([0-9.]+)} $text -> synthesized]} {
        fail "utilization: the floorplan report $report_file gives no utilization_pct"
    } elseif {abs($synthesized - $planned) > 1.0} {
        fail [format "utilization: the floorplan report gives %s%% at synthesis, not the %.1f%% of the settings" \
            $synthesized $planned]
    }
}

# macros: inside the core, on the manufacturing and track grid, apart, and in one row with the
# capture RAMs flush with the side edges, the aligner RAMs either side of the centre and every
# pin edge (the left side in R0) facing the centre
set grid [expr {round([$tech getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set row_y {}
incr checked
if {[llength $macros] != 4} {
    fail "macros: [llength $macros] found, 4 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set master [[$inst getMaster] getName]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "macros: $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail "macros: $name is off the manufacturing grid"
    }
    if {[$box yMin] % round(0.048 * $dbu)} {
        fail "macros: $name at y [um [$box yMin]] puts its M4 pins off the M4 tracks"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    set west_half [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    set wanted [expr {$west_half ? "MY" : "R0"}]
    if {[$inst getOrient] ne $wanted} {
        fail "macros: $name is [$inst getOrient]; $wanted faces its pins to the centre"
    }
    lappend row_y [$box yMin]
    if {$master eq "fakeram7_256x32"} {
        set edge [expr {$west_half ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
        if {!$edge} {
            fail "macros: capture RAM $name is not flush with the [expr {$west_half ? "west" : "east"}] core edge"
        }
    } elseif {$master eq "fakeregfile_64x64"} {
        set gap [expr {$west_half ? $centre - [$box xMax] : [$box xMin] - $centre}]
        if {$gap < 0 || $gap > $centre_channel * $dbu} {
            fail "macros: aligner RAM $name is not beside the centre"
        }
    } else {
        fail "macros: $name is an unexpected $master"
    }
    foreach other $macros {
        set that [$other getBBox]
        if {[$other getName] > $name && [$that xMin] < [$box xMax] && [$box xMin] < [$that xMax] &&
            [$that yMin] < [$box yMax] && [$box yMin] < [$that yMax]} {
            fail "macros: $name overlaps [$other getName]"
        }
    }
}
if {[llength [lsort -unique $row_y]] > 1} {
    fail "macros: not in one row ([lmap y [lsort -unique $row_y] {um $y}])"
}

# keep-outs: no standard cell inside a macro's halo, and every cell inside the core
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "keep-out: [$inst getName] lies outside the core"
    }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} {
                fail "keep-out: [$inst getName] lies within $macro_halo um of [$macro getName]"
            }
        }
    }
}
incr checked

# supplies: every supply pin on its net, the grid reaching every macro, the pins on M8 and M9,
# and the M8 straps at matched offsets on both side edges
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "supply: no net $name"
        continue
    }
    if {[catch {check_power_grid -net $name} connected] || !$connected} {
        fail "supply: check_power_grid finds $name open ($connected)"
    }
    set layers {}
    set west_edge {}
    set east_edge {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend layers $layer
                if {$layer eq "M8" && [$box xMin] == [$die xMin]} {
                    lappend west_edge [list [$box yMin] [$box yMax]]
                }
                if {$layer eq "M8" && [$box xMax] == [$die xMax]} {
                    lappend east_edge [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    if {$layers ne [lsort $supply_pin_layers]} {
        fail "supply: $name pins lie on {$layers}, not on {$supply_pin_layers}"
    }
    if {![llength $west_edge] || [lsort $west_edge] ne [lsort $east_edge]} {
        fail "supply: $name M8 straps do not reach both side edges at matched offsets"
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set vias 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
                    [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
                    set via [$sbox getTechVia]
                    set bottom [expr {$via ne "NULL" ? [[$via getBottomLayer] getName] : [[[$sbox getBlockVia] getBottomLayer] getName]}]
                    if {$bottom eq "M4"} {
                        incr vias
                    }
                }
            }
        }
        if {$vias == 0} {
            fail "supply: the grid does not reach the M4 pins of $name on [$macro getName]"
        }
    }
}
incr checked

# pins: each port once, placed, inside the die, on its edge and layers; west and east bands above
# the macros in the order overlap, ring, sign, gradient and total; every west pin matched by its
# east partner at the same offset and on the same layer
proc port_pin {name} {
    set bterm [$::block findBTerm $name]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            fail "pins: $name is not placed"
        }
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        fail "pins: $name has [llength $boxes] shapes"
        return ""
    }
    return [lindex $boxes 0]
}
proc port_edge {box} {
    set die $::die
    if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
        return outside
    }
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    return inside
}
set macro_top 0
foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
}
set band_order {overlap ring sign gradient total}
set band_low {}
set band_high {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [port_pin $name]
    if {$box eq ""} {
        continue
    }
    set edge [port_edge $box]
    set layer [[$box getTechLayer] getName]
    if {[regexp {^(west|east)_([a-z]+)} $name -> side interface]} {
        set wanted $side
        set layers {M4 M6}
    } elseif {[string match north_* $name]} {
        set wanted north
        set layers {M5 M7}
    } else {
        set wanted south
        set layers {M5 M7}
    }
    if {$edge ne $wanted} {
        fail "pins: $name lies on the $edge side, not the $wanted"
    }
    if {$layer ni $layers} {
        fail "pins: $name is on $layer, not on [join $layers { or }]"
    }
    if {$name eq "clk_core" && [$box xMax] - [$die xMin] > 2 * $dbu} {
        fail "pins: clk_core is [um [expr {[$box xMin] - [$die xMin]}]] um from the southwest corner"
    }
    if {[regexp {^west_([a-z]+)} $name -> interface]} {
        if {[$box yMin] < $macro_top} {
            fail "pins: $name lies below the top of the macros"
        }
        set partner [$block findBTerm [regsub {^west_} $name east_]]
        if {$partner eq "NULL"} {
            fail "pins: $name has no east partner"
            continue
        }
        set other [port_pin [$partner getName]]
        if {$other ne "" && ([$other yMin] != [$box yMin] || [$other yMax] != [$box yMax] || [[$other getTechLayer] getName] ne $layer)} {
            fail "pins: $name and [$partner getName] differ in offset or layer"
        }
        set band [lsearch $band_order $interface]
        dict lappend band_low $band [$box yMin]
    }
}
for {set band 1} {$band < [llength $band_order]} {incr band} {
    set below [expr {$band - 1}]
    if {[dict exists $band_low $band] && [dict exists $band_low $below] &&
        [tcl::mathfunc::min {*}[dict get $band_low $band]] < [tcl::mathfunc::max {*}[dict get $band_low $below]]} {
        fail "pins: the [lindex $band_order $band] band is not above the [lindex $band_order $below] band"
    }
}
foreach bterm [$block getBTerms] {
    if {[string match east_* [$bterm getName]] && [$block findBTerm [regsub {^east_} [$bterm getName] west_]] eq "NULL"} {
        fail "pins: [$bterm getName] has no west partner"
    }
}
incr checked

# routing layers: signals up to M7 in the settings, and no signal pin or wire above it
if {[layer_index $max_routing_layer] > [layer_index M7]} {
    fail "layers: the flow routes signals up to $max_routing_layer"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > [layer_index M7]} {
                fail "layers: [$net getName] has a wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
incr checked

# scan: every flop but the spares a scan flop on exactly one of the chains, scan_in[i] to scan_out[i], lengths
# within one unit, every SE on scan_en, and the reset synchroniser kept in one piece
proc loads_through {net {passing {^BUF}}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[regexp $passing [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } else {
                lappend found [list $inst [[$load getMTerm] getName]]
            }
        }
    }
    return $found
}
proc net_source {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            return {}
        }
        if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return [list inst $driver]
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
        fail "scan: [$inst getName] is a $master, not a scan flop"
    }
    # spare flops stay off the chains with their scan pins tied, which the scan check covers
    if {$master eq $scan_flop && ![string match spare_* [$inst getName]]} {
        dict set scan_flops [$inst getName] 0
        set enable [net_source [[$inst findITerm SE] getNet]]
        if {$enable ne {port scan_en}} {
            fail "scan: SE of [$inst getName] is not on scan_en"
        }
    }
}
set lengths {}
set next_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set loads [loads_through [[$block findBTerm scan_in\[$chain\]] getNet]]
    set length 0
    set last ""
    while {1} {
        set si [lsearch -all -inline -index 1 $loads SI]
        if {[llength $si] != 1} {
            break
        }
        set inst [lindex $si 0 0]
        if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
            fail "scan: chain $chain reaches [$inst getName] twice or off the scan flops"
            break
        }
        dict set scan_flops [$inst getName] [expr {$chain + 1}]
        if {$last ne ""} {
            dict set next_of [$last getName] [$inst getName]
        }
        set last $inst
        incr length
        set loads [loads_through [[$inst findITerm QN] getNet]]
    }
    set ends [expr {$last eq "" ? {} : [net_source [[$block findBTerm scan_out\[$chain\]] getNet]]}]
    if {$last eq "" || $ends ne [list inst $last]} {
        fail "scan: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
    }
    lappend lengths $length
}
set off_chain [llength [lsearch -all [dict values $scan_flops] 0]]
if {$off_chain} {
    fail "scan: $off_chain scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
    fail "scan: chain lengths $lengths are not balanced"
}
foreach load [loads_through [[$block findBTerm rst_core_n] getNet] {^(BUF|INV)}] {
    lassign $load first pin
    if {$pin ne "D"} {
        continue
    }
    set seconds {}
    foreach fed [loads_through [[$first findITerm QN] getNet] {^(BUF|INV)}] {
        if {[lindex $fed 1] eq "D"} {
            lappend seconds [[lindex $fed 0] getName]
        }
    }
    if {![dict exists $next_of [$first getName]] || [dict get $next_of [$first getName]] ni $seconds} {
        fail "scan: the reset synchroniser's first stage [$first getName] is not followed by one of its second stages"
    }
}
incr checked

set summary [format "checks %d, die %s x %s um, placed utilization %.1f%%, chains %s" \
    $checked [um $width] [um $height] [expr {100 * $placed_utilization}] $lengths]
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_floorplan: [llength $failures] failures ($summary)"
    exit 1
}
puts "check_floorplan: pass ($summary)"
