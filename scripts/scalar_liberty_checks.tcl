lassign $argv source target pin_name
if {$pin_name eq ""} {
    puts "usage: scalar_liberty_checks.tcl SOURCE TARGET PIN"
    exit 2
}

# the setup and hold tables of one pin become single values, each taken at 20 ps on the pin and
# 5 ps on the clock, as in views whose checks do not follow the edges
set channel [open $source]
set lines [split [read $channel] \n]
close $channel
set out {}
set pin ""
set table {}
set found 0
foreach line $lines {
    if {[llength $table]} {
        lappend table $line
        if {[regexp {^\s*\);\s*$} $line]} {
            set rows [regexp -all -inline {"[^"]*"} [join $table \n]]
            set value [string trim [lindex [split [string trim [lindex $rows 2] {"}] ,] 0]]
            if {![string is double -strict $value]} {
                puts "scalar_liberty_checks: a table of $pin_name has no value at its third row"
                exit 1
            }
            lappend out "${indent}values(\"$value\");"
            set table {}
        }
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {$pin eq $pin_name && [regexp {^(\s*)(rise|fall)_constraint\(\w+\) \{$} $line -> indent edge]} {
        set line "${indent}${edge}_constraint(scalar) \{"
        incr found
    } elseif {$pin eq $pin_name && [regexp {^(\s*)values \( \\$} $line -> indent]} {
        set table [list $line]
        continue
    }
    lappend out $line
}
if {$found != 4} {
    puts "scalar_liberty_checks: $found check tables on pin $pin_name in $source, not 4"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $out \n]
close $channel
puts "scalar_liberty_checks: setup and hold of $pin_name are single values in $target"
