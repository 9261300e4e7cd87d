set stage_start [clock seconds]
source flow/settings.tcl
source flow/stage_report.tcl
set_thread_count $thread_count
read_libraries
set start_db $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set patch $::env(ECO_PATCH)
file mkdir $out_dir/reports
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
write_db $out_dir/6_start.odb
write_def $out_dir/6_start.def
set report [open $out_dir/reports/eco.txt w]
puts $report "patch $patch"
puts $report "start $start_db"

# touched nets are routed on M2 to M5, and every other wire is held, as are M6 to M9 and their vias
set route_bottom_layer M2
set route_top_layer M5
set held_layers {M6 M7 M8 M9 V5 V6 V7 V8}

# timing of the start, on parasitics extracted from its wires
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

# extraction rewrites every wire in its own order and drops the router's patches, so the wires
# are copied before it and put back after
set wire_copies {}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend wire_copies $net $copy
    }
}
extract_and_report "before" $out_dir/start.spef
foreach {net copy} $wire_copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
}

# shapes of a routed net: {layer x0 y0 x1 y1} for wires and patches, {via name x y} for vias
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via $via {*}[$shape getViaXY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    # the path iterator skips patches: their offsets are read from the wire's own opcodes and
    # placed at the decoder's last point on its current layer
    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}]
        }
    }
    if {![llength $offsets]} {
        return $shapes
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {0 0}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
            } $odb::dbWireDecoder_POINT {
                set point [$decoder getPoint]
            } $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint_ext] 0 1]
            } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            } $odb::dbWireDecoder_RECT {
                lassign $point x y
                lassign [lindex $offsets 0] x0 y0 x1 y1
                set offsets [lrange $offsets 1 end]
                lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
            }
    }
    return $shapes
}

# patch
source flow/eco_commands.tcl
set base [base_layers]
source $patch
set touched [lsort -unique $touched]
if {![llength $touched]} {
    error "patch $patch changes no net"
}
if {[base_layers] ne $base} {
    error "patch $patch adds, removes or moves cells, which a metal-only change must not"
}
set touched_names [lsort [lmap net $touched {$net getName}]]
puts "patch touched [llength $touched] nets"

# a touched net is routed again on M2 to M5, so none may have wires on the held layers
set top_level [[$tech findLayer $route_top_layer] getRoutingLevel]
set reaching {}
foreach net $touched {
    if {[$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [wire_shapes [$net getWire]] {
        set layer [expr {[lindex $shape 0] eq "via" ? [[lindex $shape 1] getTopLayer] : [lindex $shape 0]}]
        if {[$layer getRoutingLevel] > $top_level} {
            lappend reaching [$net getName]
            break
        }
    }
}
if {[llength $reaching]} {
    error "touched nets with wires or vias above $route_top_layer, whose masks must stay as in the start: [join $reaching {, }]"
}

# fillers stay: the kit's fillers draw only their M1 rails and implants, so new wires pass over them
set filler_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set filler_masters [[$inst getMaster] getName] [$inst getMaster]
    }
}
dict for {name master} $filler_masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 1} {
            error "filler $name draws on [$layer getName], where the touched nets are routed; remove fillers before routing"
        }
    }
}

# every other signal net is made special for the router, with its shapes copied as special
# wires: the router neither rips up nor routes a special net, but keeps its shapes as obstacles.
# the net's own wire is detached meanwhile, since the router's write-back drops the wires of
# special nets, and it is attached again once the copies are gone. the held nets' global routes
# are dropped, because the router stops on a guide above M5 (DRT-0155)
set untouched {}
set detached {}
set copies {}
set copied_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [lsearch -exact -sorted $touched_names [$net getName]] >= 0} {
        continue
    }
    lappend untouched $net
    $net setSpecial
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set copy [odb::dbSWire_create $net ROUTED]
    lappend copies $copy
    set shapes [wire_shapes $wire]
    $wire detach
    lappend detached $net $wire
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            odb::dbSBox_create $copy [lindex $shape 1] [lindex $shape 2] [lindex $shape 3] COREWIRE
        } else {
            lassign $shape layer x0 y0 x1 y1
            # the router takes a special box's narrow side as its width and stops on a box that is
            # odd in both sides, so such a patch is copied 1 nm wider
            if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
                incr x1
            }
            odb::dbSBox_create $copy $layer $x0 $y0 $x1 $y1 COREWIRE
        }
        incr copied_shapes
    }
}
puts "held [llength $untouched] nets as special, $copied_shapes shapes copied"

# the router finds pin access afresh, as it does from a DEF: with the start's access points left
# in the database it routes cleanly and then crashes writing its own (dbITerm::setAccessPoint)
set patterns 0
set masters {}
foreach inst [$block getInsts] {
    set patterns [expr {max($patterns, [$inst getPinAccessIdx] + 1)}]
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    $inst setPinAccessIdx -1
}
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set index 0} {$index < $patterns} {incr index} {
                $mpin clearPinAccess $index
            }
        }
    }
}
foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
}

# touched nets
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
global_route -allow_congestion -congestion_report_file $out_dir/reports/eco_congestion.rpt -verbose
detailed_route -droute_end_iter $route_end_iteration -output_drc $out_dir/reports/eco_drc.rpt -verbose 1

set violations 0
set channel [open $out_dir/reports/eco_drc.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type*" [string trim $line]]} {
        incr violations
    }
}
close $channel

# held nets back to plain nets with their own wires
foreach copy $copies {
    odb::dbSWire_destroy $copy
}
foreach net $untouched {
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
        error "the router wrote a wire on the held net [$net getName]"
    }
}
foreach {net wire} $detached {
    $wire attach $net
}
if {[base_layers] ne $base} {
    error "routing moved cells of the base layers"
}

set rerouted 0
set unrouted {}
foreach net $touched {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getWire] ne "NULL"} {
        incr rerouted
    } elseif {$pins > 1} {
        lappend unrouted [$net getName]
    }
}

# the kit's technology LEF has no antenna rules, so this finds nothing unless that changes, and
# a violation fails the stage because a diode would be a new cell
set antenna_nets [check_antennas -report_file $out_dir/reports/eco_antennas.txt]

write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
extract_and_report "after" $out_dir/6_final.spef

# spares that the patch took into the logic
set spares [lsort -unique [lsearch -all -inline -glob $edited_cells spare_*]]
set channel [open $out_dir/reports/spares_used.txt w]
foreach name $spares {
    puts $channel $name
}
close $channel

# wiring of the start and the result, from their DEF: each net's statement, and its shapes
# by layer, a via counted on its cut layer
proc via_layers {name} {
    if {![dict exists $::via_layers $name]} {
        set via [$::tech findVia $name]
        if {$via eq "NULL"} {
            set via [$::block findVia $name]
        }
        if {$via eq "NULL"} {
            error "unknown via $name in the DEF"
        }
        set bottom [$via getBottomLayer]
        dict set ::via_layers $name [list [$bottom getName] [[$bottom getUpperLayer] getName] [[$via getTopLayer] getName]]
    }
    return [dict get $::via_layers $name]
}
set via_layers {}
proc def_wiring {file section} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set begin [string first "\n$section " $text]
    set end [string first "\nEND $section" $text]
    if {$begin < 0 || $end < 0} {
        error "$file has no $section section"
    }
    set statements {}
    foreach statement [lrange [split [string map [list "\n    - " \x01] [string range $text $begin $end]] \x01] 1 end] {
        set statement [string trimright $statement]
        set name [lindex [split $statement] 0]
        set shapes {}
        set routed [string first "+ ROUTED " $statement]
        if {$routed >= 0} {
            set routing [string map {"\n" " "} [string range $statement [expr {$routed + 9}] end]]
            foreach path [split [string map {" NEW " \x01} $routing] \x01] {
                set words [regsub -all {\+ (SHAPE|MASK) \S+} $path ""]
                set layer [lindex $words 0]
                set words [lrange $words 1 end]
                set point {}
                while {[llength $words]} {
                    set word [lindex $words 0]
                    if {$word eq "("} {
                        set end_index [lsearch -exact $words ")"]
                        set values [lrange $words 1 [expr {$end_index - 1}]]
                        set words [lrange $words [expr {$end_index + 1}] end]
                        set next [lmap value [lrange $values 0 1] previous [expr {[llength $point] ? $point : {0 0}}] {
                            expr {$value eq "*" ? $previous : $value}
                        }]
                        if {[llength $point]} {
                            lappend shapes [list $layer wire {*}$point {*}$next]
                        }
                        set point $next
                    } elseif {$word eq "RECT"} {
                        lappend shapes [list $layer rect {*}$point {*}[lrange $words 2 5]]
                        set words [lrange $words 7 end]
                    } elseif {$word eq "TAPERRULE"} {
                        set words [lrange $words 2 end]
                    } elseif {[string is integer -strict $word] || $word in {TAPER ;}} {
                        set words [lrange $words 1 end]
                    } else {
                        lassign [via_layers $word] bottom cut top
                        lappend shapes [list $cut $word {*}$point]
                        set layer [expr {$layer eq $bottom ? $top : $bottom}]
                        set words [lrange $words 1 end]
                    }
                }
            }
        }
        dict set statements $name [list $statement $shapes]
    }
    return $statements
}
set start_nets [def_wiring $out_dir/6_start.def NETS]
set final_nets [def_wiring $out_dir/6_final.def NETS]
set start_special [def_wiring $out_dir/6_start.def SPECIALNETS]
set final_special [def_wiring $out_dir/6_final.def SPECIALNETS]

# untouched nets must be written exactly as in the start
set changed {}
dict for {name entry} $start_nets {
    if {[lsearch -exact -sorted $touched_names $name] >= 0} {
        continue
    }
    if {![dict exists $final_nets $name] || [lindex [dict get $final_nets $name] 0] ne [lindex $entry 0]} {
        lappend changed $name
    }
}
set special_same [expr {$start_special eq $final_special}]

# shape counts and checksums by layer: untouched nets, and every net on the held layers
proc layer_table {groups} {
    set table {}
    foreach group $groups {
        foreach entry $group {
            foreach shape [lindex $entry 1] {
                dict lappend table [lindex $shape 0] [lrange $shape 1 end]
            }
        }
    }
    set summary {}
    dict for {layer shapes} $table {
        dict set summary $layer [list [llength $shapes] [format %08x [zlib crc32 [join [lsort $shapes] \n]]]]
    }
    return $summary
}
set start_untouched [layer_table [list [dict values [dict remove $start_nets {*}$touched_names]]]]
set final_untouched [layer_table [list [dict values [dict remove $final_nets {*}$touched_names]]]]
set start_all [layer_table [list [dict values $start_nets] [dict values $start_special]]]
set final_all [layer_table [list [dict values $final_nets] [dict values $final_special]]]
set layer_names {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend layer_names [$layer getName]
    }
}
set held_changed {}
set layer_lines {}
foreach layer $layer_names {
    set row [list $layer]
    foreach summary [list $start_untouched $final_untouched] {
        lappend row {*}[expr {[dict exists $summary $layer] ? [dict get $summary $layer] : {0 -}}]
    }
    if {$layer in $held_layers} {
        set before [expr {[dict exists $start_all $layer] ? [dict get $start_all $layer] : {0 -}}]
        set after [expr {[dict exists $final_all $layer] ? [dict get $final_all $layer] : {0 -}}]
        lappend row {*}$before {*}$after [expr {$before eq $after ? "same" : "changed"}]
        if {$before ne $after} {
            lappend held_changed $layer
        }
    } else {
        lappend row - - - - -
    }
    lappend layer_lines [join $row " "]
}

puts $report "nets_touched [llength $touched]"
foreach name $touched_names {
    puts $report "touched_net $name"
}
puts $report "nets_rerouted $rerouted"
puts $report "nets_held [llength $untouched]"
puts $report "held_nets_changed [llength $changed]"
puts $report "special_nets_same [expr {$special_same ? "yes" : "no"}]"
puts $report "router_violations $violations"
puts $report "antenna_nets $antenna_nets"
puts $report "spares_used [llength $spares]"
puts $report "layer untouched_start_shapes untouched_start_crc untouched_result_shapes untouched_result_crc\
all_start_shapes all_start_crc all_result_shapes all_result_crc held"
foreach line $layer_lines {
    puts $report "layer_shapes $line"
}
report_cells $report
puts $report "seconds [expr {[clock seconds] - $stage_start}]"
close $report
puts [exec cat $out_dir/reports/eco.txt]

if {$violations} {
    error "$violations router violations after the patch"
}
if {[llength $unrouted]} {
    error "touched nets left without wires: [join $unrouted {, }]"
}
if {$antenna_nets} {
    error "$antenna_nets nets break the antenna rules"
}
if {[llength $changed]} {
    error "wiring of [llength $changed] untouched nets changed, for one [lindex $changed 0]"
}
if {!$special_same} {
    error "the supply nets' wiring changed"
}
if {[llength $held_changed]} {
    error "held layers changed: [join $held_changed {, }]"
}
