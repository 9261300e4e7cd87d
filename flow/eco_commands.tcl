# base layers as they stand, to hold the patch to metal
proc base_layers {} {
    set cells {}
    foreach inst [$::block getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    lsort $cells
}

# patch commands; a dont_touch cell is released for its edit only
set touched {}
set edited_cells {}
proc eco_cell {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "patch: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}
proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}
proc eco_new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "patch: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    lappend ::touched $net
    puts "patch: new net $name"
    return $net
}
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: [$inst getName] has no pin $pin"
    }
    lappend ::edited_cells [$inst getName]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne ""} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        lappend ::touched $net
    }
    $inst setDoNotTouch $held
    puts "patch: [$inst getName]/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [expr {$net eq "" ? "nothing" : [$net getName]}]"
}
proc eco_disconnect {inst pin} {
    eco_connect $inst $pin ""
}

# the driver of a net changes cells: the new driver's output joins the net, the old one's is left open
proc eco_move_driver {from_inst from_pin to_inst to_pin} {
    set net [[$from_inst findITerm $from_pin] getNet]
    if {$net eq "NULL"} {
        error "patch: [$from_inst getName]/$from_pin drives no net"
    }
    eco_disconnect $from_inst $from_pin
    eco_connect $to_inst $to_pin $net
}
