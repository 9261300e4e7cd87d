source flow/settings.tcl
set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc finish {summary} {
    if {[llength $::failures]} {
        foreach failure $::failures {
            puts "FAIL $failure"
        }
        puts "check_pin_match: [llength $::failures] failures ($summary)"
        exit 1
    }
    puts "check_pin_match: pass ($summary)"
    exit 0
}

# inputs
foreach variable {PIN_DB PIN_LEF} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        fail "pin match: $variable '[expr {[info exists ::env($variable)] ? $::env($variable) : ""}]' is not a file"
    }
}
if {[llength $failures]} {
    finish "no inputs"
}
read_db $::env(PIN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
read_lef $::env(PIN_LEF)
set master [[ord::get_db] findMaster $view_cell]
if {$master eq "NULL"} {
    fail "pin match: the LEF has no macro $view_cell"
    finish "no macro"
}

# shapes relative to the southwest corner, as sorted lists of layer and box
proc shape {box {x 0} {y 0}} {
    return [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
}
proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc show {shapes} {
    return [join [lmap item $shapes {
        lassign $item layer x0 y0 x1 y1
        format "%s (%s %s) (%s %s)" $layer [um $x0] [um $y0] [um $x1] [um $y1]
    }] ", "]
}
set database_ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape $box [$die xMin] [$die yMin]]
        }
    }
    dict set database_ports [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
proc master_ports {master} {
    set ports {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [shape $box]
            }
        }
        dict set ports [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    return $ports
}
set lef_ports [master_ports $master]

# edge of a pin, its place along the edge as twice the centre of its first shape, and its layers
proc edge_place {shapes width height} {
    set edge inside
    set along ""
    foreach item $shapes {
        lassign $item layer x0 y0 x1 y1
        if {$x0 == 0} {
            lassign [list west [expr {$y0 + $y1}]] edge along
        } elseif {$x1 == $width} {
            lassign [list east [expr {$y0 + $y1}]] edge along
        } elseif {$y0 == 0} {
            lassign [list south [expr {$x0 + $x1}]] edge along
        } elseif {$y1 == $height} {
            lassign [list north [expr {$x0 + $x1}]] edge along
        } else {
            continue
        }
        break
    }
    return [list $edge $along [lsort -unique [lmap item $shapes {lindex $item 0}]]]
}

# outline and ports of the LEF against the database
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "pin match: the LEF gives [um [$master getWidth]] x [um [$master getHeight]] um, the die is [um [$die dx]] x [um [$die dy]]"
}
dict for {name port} $database_ports {
    if {![dict exists $lef_ports $name]} {
        fail "pin match: port $name is missing from the LEF"
        continue
    }
    lassign $port direction use shapes
    lassign [dict get $lef_ports $name] lef_direction lef_use lef_shapes
    if {$lef_direction ne $direction || $lef_use ne $use} {
        fail "pin match: $name is $lef_direction $lef_use in the LEF, $direction $use in the database"
    }
    if {$lef_shapes ne $shapes} {
        if {[llength $lef_shapes] > 3} {
            fail "pin match: the [llength $lef_shapes] shapes of $name in the LEF differ from the [llength $shapes] in the database"
        } else {
            fail "pin match: $name is [show $lef_shapes] in the LEF, [show $shapes] in the database"
        }
    }
}
dict for {name port} $lef_ports {
    if {![dict exists $database_ports $name]} {
        fail "pin match: the LEF has a pin $name that is no port of the database"
    }
}

# west and east partners on the LEF; an east pin must be the mirror image of its west partner
# across the centre line, and of the opposite direction
set width [$master getWidth]
set opposite {INPUT OUTPUT OUTPUT INPUT}
set pairs 0
dict for {name port} $lef_ports {
    if {[regexp {^east_} $name] && ![dict exists $lef_ports [regsub {^east_} $name west_]]} {
        fail "pin match: $name has no west partner in the LEF"
    }
    if {![regexp {^west_} $name]} {
        continue
    }
    set partner [regsub {^west_} $name east_]
    if {![dict exists $lef_ports $partner]} {
        fail "pin match: $name has no east partner in the LEF"
        continue
    }
    lassign $port direction use shapes
    lassign [dict get $lef_ports $partner] partner_direction partner_use partner_shapes
    if {![llength $shapes]} {
        fail "pin match: $name has no shape in the LEF"
        continue
    }
    set mirrored [lsort [lmap item $shapes {
        lassign $item layer x0 y0 x1 y1
        list $layer [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1
    }]]
    if {$mirrored ne $partner_shapes} {
        fail "pin match: $name and $partner differ on the LEF, [show $shapes] against [show $partner_shapes]"
    }
    foreach item $shapes {
        if {[lindex $item 1] != 0} {
            fail "pin match: $name does not touch the west edge in the LEF"
        }
    }
    if {![dict exists $opposite $direction] || [dict get $opposite $direction] ne $partner_direction} {
        fail "pin match: $name is $direction and $partner is $partner_direction in the LEF"
    }
    incr pairs
}
if {$pairs == 0} {
    fail "pin match: the LEF has no west pin"
}
set summary "[dict size $lef_ports] LEF pins against [dict size $database_ports] ports, $pairs west and east pairs"
if {![info exists ::env(PIN_REFERENCE_LEF)]} {
    finish $summary
}

# Every pin of the LEF against the LEF of the part that it must be able to replace in a row: name,
# direction, use, layer, offset and size. A part of another outline is held to the order of the
# reference's pins instead: name, direction, use, edge, layer and the order along each edge, with
# offsets of its own. The reference is read from a copy under a name of its own, because odb
# refuses a second library of the same name.
set reference $::env(PIN_REFERENCE_LEF)
set reference_cell [expr {[info exists ::env(PIN_REFERENCE_CELL)] ? $::env(PIN_REFERENCE_CELL) : $design}]
set match [expr {[info exists ::env(PIN_REFERENCE_MATCH)] ? $::env(PIN_REFERENCE_MATCH) : "shape"}]
if {$match ni {shape order}} {
    fail "pin match: PIN_REFERENCE_MATCH '$match' is neither shape nor order"
    finish $summary
}
if {![file isfile $reference]} {
    fail "pin match: PIN_REFERENCE_LEF '$reference' is not a file"
    finish $summary
}
set copy_channel [file tempfile reference_copy pin_reference.lef]
set channel [open $reference]
puts -nonewline $copy_channel [read $channel]
close $channel
close $copy_channel
read_lef $reference_copy
set reference_library [[ord::get_db] findLib [file rootname [file tail $reference_copy]]]
file delete $reference_copy
if {$reference_library eq "NULL"} {
    fail "pin match: $reference was not read as a library"
    finish $summary
}
set reference_master [$reference_library findMaster $reference_cell]
if {$reference_master eq "NULL"} {
    fail "pin match: the reference LEF has no macro $reference_cell"
    finish $summary
}
set reference_ports [master_ports $reference_master]
if {$match eq "order"} {
    # edge and place along it of each signal pin, from the first shape on the edge
    set placed {}
    foreach {side ports cell} [list lef $lef_ports $master reference $reference_ports $reference_master] {
        dict for {name port} $ports {
            lassign $port direction use shapes
            if {$use in {POWER GROUND}} {
                continue
            }
            dict set placed $side $name [edge_place $shapes [$cell getWidth] [$cell getHeight]]
        }
    }

    # pin by pin
    dict for {name port} $lef_ports {
        if {![dict exists $reference_ports $name]} {
            fail "pin order: $name of the LEF is not in the reference LEF"
            continue
        }
        lassign $port direction use
        lassign [dict get $reference_ports $name] reference_direction reference_use
        if {$direction ne $reference_direction || $use ne $reference_use} {
            fail "pin order: $name is $direction $use in the LEF, $reference_direction $reference_use in the reference LEF"
        }
        if {![dict exists $placed lef $name] || ![dict exists $placed reference $name]} {
            continue
        }
        lassign [dict get $placed lef $name] edge - layers
        lassign [dict get $placed reference $name] reference_edge - reference_layers
        if {$edge eq "inside"} {
            fail "pin order: $name touches no edge of the LEF"
        } elseif {$edge ne $reference_edge} {
            fail "pin order: $name is on the $edge edge in the LEF, on the $reference_edge edge in the reference LEF"
        }
        if {$layers ne $reference_layers} {
            fail "pin order: $name is on [join $layers {, }] in the LEF, on [join $reference_layers {, }] in the reference LEF"
        }
    }
    dict for {name port} $reference_ports {
        if {![dict exists $lef_ports $name]} {
            fail "pin order: $name of the reference LEF is missing from the LEF"
        }
    }

    # order along each edge, south to north and west to east, of the pins that both put on it
    set counts {}
    foreach edge {west east south north} {
        set sequences {}
        foreach side {lef reference} other {reference lef} {
            set entries {}
            dict for {name entry} [dict get $placed $side] {
                if {[lindex $entry 0] eq $edge && [dict exists $placed $other $name]
                        && [lindex [dict get $placed $other $name] 0] eq $edge} {
                    lappend entries [list $name [lindex $entry 1]]
                }
            }
            set entries [lsort -integer -index 1 [lsort -dictionary -index 0 $entries]]
            dict set sequences $side [lmap entry $entries {lindex $entry 0}]
        }
        set out_of_place 0
        set first ""
        set position 0
        foreach ours [dict get $sequences lef] theirs [dict get $sequences reference] {
            incr position
            if {$ours ne $theirs} {
                incr out_of_place
                if {$first eq ""} {
                    set first "position $position holds $ours in the LEF and $theirs in the reference LEF"
                }
            }
        }
        set count [llength [dict get $sequences lef]]
        if {$out_of_place} {
            fail "pin order: $out_of_place of the $count pins on the $edge edge are out of the reference's order, first at $first"
        }
        lappend counts "$count $edge"
    }
    finish "$summary, pin order against $reference_cell of $reference on [join $counts {, }] pins"
}
if {[$master getWidth] != [$reference_master getWidth] || [$master getHeight] != [$reference_master getHeight]} {
    fail "pin match: the LEF gives [um [$master getWidth]] x [um [$master getHeight]] um, the reference LEF\
        [um [$reference_master getWidth]] x [um [$reference_master getHeight]] um"
}
dict for {name port} $lef_ports {
    if {![dict exists $reference_ports $name]} {
        fail "pin match: $name of the LEF is not in the reference LEF"
        continue
    }
    lassign $port direction use shapes
    lassign [dict get $reference_ports $name] reference_direction reference_use reference_shapes
    if {$direction ne $reference_direction || $use ne $reference_use} {
        fail "pin match: $name is $direction $use in the LEF, $reference_direction $reference_use in the reference LEF"
    }
    if {$shapes eq $reference_shapes} {
        continue
    }
    if {[llength $shapes] != [llength $reference_shapes] || [llength $shapes] > 3} {
        fail "pin match: the [llength $shapes] shapes of $name in the LEF differ from the [llength $reference_shapes] in the reference LEF"
        continue
    }
    foreach item $shapes reference_item $reference_shapes {
        lassign $item layer x0 y0 x1 y1
        lassign $reference_item reference_layer rx0 ry0 rx1 ry1
        set differences {}
        if {$layer ne $reference_layer} {
            lappend differences "layer $layer against $reference_layer"
        }
        if {$x0 != $rx0 || $y0 != $ry0} {
            lappend differences "offset ([um $x0] [um $y0]) against ([um $rx0] [um $ry0])"
        }
        if {$x1 - $x0 != $rx1 - $rx0 || $y1 - $y0 != $ry1 - $ry0} {
            lappend differences "size [um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]] against\
                [um [expr {$rx1 - $rx0}]] x [um [expr {$ry1 - $ry0}]]"
        }
        if {[llength $differences]} {
            fail "pin match: $name differs from the reference LEF: [join $differences {, }]"
        }
    }
}
dict for {name port} $reference_ports {
    if {![dict exists $lef_ports $name]} {
        fail "pin match: $name of the reference LEF is missing from the LEF"
    }
}
finish "$summary, [dict size $lef_ports] LEF pins against [dict size $reference_ports] of $reference"
