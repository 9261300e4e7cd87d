read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc centre {low high} {
    return [expr {($low + $high) / 2.0}]
}

# shape, edge and centre of a signal port
proc port_shape {bterm} {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
        error "pin order: [$bterm getName] has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    set die $::die
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        error "pin order: [$bterm getName] does not touch the die edge"
    }
    set x [centre [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]]
    set y [centre [expr {[$box yMin] - [$die yMin]}] [expr {[$box yMax] - [$die yMin]}]]
    if {$edge in {west east}} {
        lassign [list $y $x] along across
    } else {
        lassign [list $x $y] along across
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    return [dict create name [$bterm getName] direction $direction edge $edge \
        layer [[$box getTechLayer] getName] along $along across $across width [$box getDX] height [$box getDY]]
}

# signal ports by edge
set ports {west {} east {} south {} north {}}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies $bterm
        continue
    }
    set shape [port_shape $bterm]
    dict set ports [dict get $shape edge] [dict get $shape name] $shape
}

# rows, each west pin with its east partner
set rows {}
foreach name [dict keys [dict get $ports east]] {
    if {![dict exists $ports west [regsub {^east_} $name west_]]} {
        error "pin order: $name on the east edge has no west partner"
    }
}
foreach edge {west south north} {
    set sorted [lsort -real -index 1 [lmap {name shape} [dict get $ports $edge] {list $name [dict get $shape along]}]]
    foreach entry $sorted {
        set shape [dict get $ports $edge [lindex $entry 0]]
        set row [list [dict get $shape name] [dict get $shape direction] $edge [dict get $shape layer] \
            [um [dict get $shape along]] [um [dict get $shape across]] \
            [um [dict get $shape width]] [um [dict get $shape height]]]
        if {$edge eq "west"} {
            set partner_name [regsub {^west_} [dict get $shape name] east_]
            if {![dict exists $ports east $partner_name]} {
                error "pin order: [dict get $shape name] has no east partner on the east edge"
            }
            set partner [dict get $ports east $partner_name]
            foreach key {layer along width height} {
                if {[dict get $partner $key] ne [dict get $shape $key]} {
                    error "pin order: $partner_name differs from [dict get $shape name] in $key, so the two cannot share a row"
                }
            }
            lappend row $partner_name [dict get $partner direction] [um [dict get $partner across]]
        } else {
            lappend row "" "" ""
        }
        lappend rows [join $row ,]
    }
}

# supply straps that cross the whole die, by net and layer
set straps {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $supplies] {
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] == [$die dx]} {
                dict lappend found "$layer horizontal" [list [centre [$box yMin] [$box yMax]] [$box getDY]]
            } elseif {[$box getDY] == [$die dy]} {
                dict lappend found "$layer vertical" [list [centre [$box xMin] [$box xMax]] [$box getDX]]
            }
        }
    }
    if {![dict size $found]} {
        error "pin order: [$bterm getName] has no strap across the die"
    }
    dict for {key list} $found {
        lassign $key layer orientation
        set list [lsort -real -index 0 $list]
        set widths [lsort -unique [lmap strap $list {lindex $strap 1}]]
        set pitches [lsort -unique [lmap low [lrange $list 0 end-1] high [lrange $list 1 end] {
            expr {[lindex $high 0] - [lindex $low 0]}
        }]]
        if {[llength $widths] != 1 || [llength $pitches] > 1} {
            error "pin order: the $layer straps of [$bterm getName] have widths {$widths} and pitches {$pitches}"
        }
        set pitch ""
        if {[llength $pitches]} {
            set pitch [um [lindex $pitches 0]]
        }
        lappend straps [join [list [$bterm getName] $layer $orientation [llength $list] [um [lindex $widths 0]] \
            [um [lindex $list 0 0]] $pitch] ,]
    }
}

# document
set out [open $::env(PIN_ORDER) w]
puts $out ".. generated by scripts/write_pin_order.tcl from the routed database (make pin-order)"
puts $out ""
puts $out "Pin order"
puts $out "========="
puts $out ""
puts $out "The die of ``[$block getName]`` is [um [$die dx]] by [um [$die dy]] um. Every coordinate below is"
puts $out "in um from its southwest corner and gives the centre of the pin shape. The"
puts $out "coordinate along the pin's edge is y on the west and east edges and x on the"
puts $out "south and north edges, and the one across the edge is the other. Width and"
puts $out "height are the extent of the shape in x and y. Every signal pin has one shape."
puts $out ""
puts $out "Signal pins"
puts $out "-----------"
puts $out ""
puts $out "A west pin stands on one row with its east partner, which has the same layer,"
puts $out "size and coordinate along the edge, so only its coordinate across is given. The"
puts $out "rows run from south to north on the side edges and from west to east on the"
puts $out "south and north edges."
puts $out ""
puts $out ".. csv-table::"
puts $out "   :header: pin, dir, edge, layer, along, across, width, height, east partner, dir, across"
puts $out "   :widths: 22 5 6 6 8 7 7 7 22 5 7"
puts $out ""
foreach row $rows {
    puts $out "   $row"
}
puts $out ""
puts $out "Supply pins"
puts $out "-----------"
puts $out ""
puts $out "The supply pins are the straps of the grid that cross the whole die. For each"
puts $out "layer the table gives the centre of the southernmost or westernmost strap"
puts $out "(first), in y for horizontal straps and in x for vertical ones."
puts $out ""
puts $out ".. csv-table::"
puts $out "   :header: net, layer, direction, straps, width, first, pitch"
puts $out ""
foreach row $straps {
    puts $out "   $row"
}
close $out
puts "pin order: [llength $rows] signal rows, [llength $straps] supply rows in $::env(PIN_ORDER)"
