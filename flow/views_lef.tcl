source flow/settings.tcl
set database $::env(VIEWS_DB)
set lef $::env(VIEWS_LEF)
set abstract [file rootname $lef].abstract.lef
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $abstract

proc microns {value} {
    global units
    set text [format %.4f [expr {double($value) / $units}]]
    regsub {\.?0+$} $text {} text
    return $text
}
proc rect_text {box} {
    join [lmap value $box {microns $value}] " "
}

# pins of the abstract, by name: the text of each PIN group and its shapes as layer and box
set channel [open $abstract]
set lines [split [read $channel] \n]
close $channel
set pin_text {}
set pin_shapes {}
set name ""
foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set group [list $line]
        set shapes {}
        continue
    }
    if {$name eq ""} {
        continue
    }
    lappend group $line
    if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    } elseif {$line eq "  END $name"} {
        dict set pin_text $name [join $group \n]
        dict set pin_shapes $name [lsort $shapes]
        set name ""
    }
}

# every signal pin of the abstract must carry exactly the database's shapes
set signal_pins {}
set failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    lappend signal_pins $name
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $pin_shapes $name]} {
        puts "pin $name is missing from the abstract"
        incr failures
    } elseif {[dict get $pin_shapes $name] ne [lsort $shapes]} {
        puts "pin $name differs: abstract [dict get $pin_shapes $name], database [lsort $shapes]"
        incr failures
    }
}
if {$failures} {
    error "$failures signal pins of the abstract differ from the database"
}

# supply pins: the M8 and M9 straps with every box that the database gives them
set supply_text {}
set supply_shapes {}
foreach {net_name use} {VDD POWER VSS GROUND} {
    set kept {}
    foreach bterm [[$block findNet $net_name] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $supply_pin_layers} {
                    error "$net_name has a pin shape on $layer"
                }
                lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set kept [lsort $kept]
    if {![llength $kept]} {
        error "$net_name has no pin shape"
    }
    set group [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
    foreach layer $supply_pin_layers {
        set on_layer [lsearch -all -inline -index 0 $kept $layer]
        if {![llength $on_layer]} {
            error "$net_name has no strap on $layer"
        }
        lappend group "      LAYER $layer ;"
        foreach box [lsort -integer -index 2 [lsort -integer -index 1 $on_layer]] {
            lappend group "        RECT  [rect_text [lrange $box 1 end]] ;"
        }
    }
    lappend group "    END" "  END $net_name"
    lappend supply_text [join $group \n]
    lappend supply_shapes {*}$kept
}

# the parts of the die that a set of boxes leaves free, cut into slabs along one axis
proc free_boxes {die boxes axis} {
    lassign $die x0 y0 x1 y1
    if {$axis eq "y"} {
        set flipped [lmap box $boxes {lassign $box a b c d; list $b $a $d $c}]
        return [lmap box [free_boxes [list $y0 $x0 $y1 $x1] $flipped x] {lassign $box a b c d; list $b $a $d $c}]
    }
    set cuts [list $y0 $y1]
    foreach box $boxes {
        lappend cuts [lindex $box 1] [lindex $box 3]
    }
    set cuts [lsort -integer -unique $cuts]
    set slabs {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set covered {}
        foreach box $boxes {
            lassign $box a b c d
            if {$b <= $bottom && $d >= $top} {
                lappend covered [list $a $c]
            }
        }
        set free {}
        set left $x0
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span a c
            if {$a > $left} {
                lappend free [list $left $a]
            }
            set left [expr {max($left, $c)}]
        }
        if {$left < $x1} {
            lappend free [list $left $x1]
        }
        lappend slabs [list $bottom $top $free]
    }

    # join slabs whose free spans are the same
    set merged {}
    foreach slab $slabs {
        lassign $slab bottom top free
        if {[llength $merged] && [lindex $merged end 2] eq $free && [lindex $merged end 1] == $bottom} {
            lset merged end 1 $top
        } else {
            lappend merged $slab
        }
    }
    set result {}
    foreach slab $merged {
        lassign $slab bottom top free
        foreach span $free {
            lappend result [list [lindex $span 0] $bottom [lindex $span 1] $top]
        }
    }
    return $result
}

# obstructions: every metal layer of the block, up to the pin shapes on it
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set all_shapes [concat {*}[dict values $pin_shapes] $supply_shapes]
set obstruction [list "  OBS"]
foreach layer $obstructed_layers {
    set pins [lmap shape [lsearch -all -inline -index 0 $all_shapes $layer] {lrange $shape 1 end}]
    set by_x [free_boxes $die_box $pins x]
    set by_y [free_boxes $die_box $pins y]
    set boxes [expr {[llength $by_y] < [llength $by_x] ? $by_y : $by_x}]
    lappend obstruction "    LAYER $layer ;"
    foreach box $boxes {
        lappend obstruction "      RECT  [rect_text $box] ;"
    }
}
lappend obstruction "  END"

# the abstract with these supply pins and obstructions, under the cell name of the views
set out [list "# generated by flow/views_lef.tcl from the routed database; do not edit"]
set block_name [$block getName]
foreach line $lines {
    if {[regexp {^  PIN } $line]} {
        break
    }
    if {[regexp {^  FOREIGN } $line]} {
        lappend out "  ORIGIN 0 0 ;"
    }
    if {[regexp {^(MACRO|  FOREIGN) (\S+)(.*)$} $line -> keyword name rest]} {
        if {$name ne $block_name} {
            error "the abstract names $name, not the block $block_name"
        }
        set line "$keyword $view_cell$rest"
    }
    lappend out $line
}
foreach name [lsort -dictionary $signal_pins] {
    lappend out [dict get $pin_text $name]
}
lappend out {*}$supply_text {*}$obstruction "END $view_cell" "" "END LIBRARY"
set channel [open $lef w]
puts $channel [join $out \n]
close $channel
file delete $abstract
puts "LEF of $view_cell: [llength $signal_pins] signal pins, supply pins on $supply_pin_layers, obstructions on $obstructed_layers"
