lassign $argv source target pin_name arc change
set types {setup setup_rising hold hold_rising late rising_edge early rising_edge}
if {![dict exists $types $arc] || ($change ne "drop" && ![string is double -strict $change])} {
    puts "usage: move_liberty_arc.tcl SOURCE TARGET PIN setup|hold|late|early PS|drop"
    exit 2
}
set wanted [dict get $types $arc]

# the timing groups of one pin: delays or constraints moved by the change, or the group left out
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set out {}
set pin ""
set group {}
set depth 0
set found 0
set rows 0
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth > 0} {
            continue
        }
        set text [join $group \n]
        set early [string match {*sdf_cond : "early"*} $text]
        if {$pin eq $pin_name && [string match "*timing_type : $wanted;*" $text]
                && ($wanted ne "rising_edge" || $early == ($arc eq "early"))} {
            incr found
            if {$change eq "drop"} {
                set group {}
                continue
            }
            set moved {}
            set table ""
            foreach entry $group {
                if {[regexp {(cell_rise|cell_fall|rise_constraint|fall_constraint|transition)} $entry -> table]} {
                } elseif {$table ne "transition" && [regexp {^(\s*)values\("([^"]*)"\);$} $entry -> indent values]} {
                    set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $change}]}]
                    set entry [format {%svalues("%s");} $indent [join $shifted ,]]
                    incr rows
                } elseif {$table ni {"" transition} && [regexp {^(\s*)"([^"]*)"(.*)$} $entry -> indent values rest]} {
                    set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $change}]}]
                    set entry "$indent\"[join $shifted {, }]\"$rest"
                    incr rows
                }
                lappend moved $entry
            }
            set group $moved
        }
        lappend out {*}$group
        set group {}
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    lappend out $line
}
if {$found != 1} {
    puts "move_liberty_arc: $found $arc groups on pin $pin_name in $source"
    exit 1
}
if {$change ne "drop" && !$rows} {
    puts "move_liberty_arc: no values found in the $arc group on pin $pin_name in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
puts "move_liberty_arc: $pin_name $arc [expr {$change eq "drop" ? "dropped" : "moved by $change ps"}] in $target"
