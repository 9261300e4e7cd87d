source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set spef $::env(VIEWS_SPEF)
set liberty $::env(VIEWS_LIBERTY)
set reference_file $::env(VIEWS_REFERENCE)
set raw_liberty [file rootname $liberty].raw

# one corner: its cell libraries, the RVT port drivers and the macros' typical view
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
set macro_view [dict get {ss slow tt typical ff fast} $corner]
foreach lib [concat [cell_libs L $kit_corner] [cell_libs SL $kit_corner] [cell_libs R $kit_corner INVBUF]] {
    read_liberty $lib
}
foreach cell $macro_cells {
    read_liberty $kit_dir/lib/${cell}_$macro_view.lib
}
read_db $database
read_spef $spef

# clock, derates and input drivers of the constraints
# clk_core gets no driving cell, because write_timing_model would count its delay into every arc.
set period 888
set late 1.05
set early 0.95
create_clock -name clk_core -period $period [get_ports clk_core]
set_propagated_clock [get_clocks clk_core]
set_timing_derate -early $early -cell_delay -net_delay
set_timing_derate -late $late -cell_delay -net_delay
set typical_only [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# port timing with the derates
# It is measured ahead of write_timing_model, which sets the derates, port delays and loads
# aside and leaves the timer with other figures afterwards.
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_output_delay 0 -clock clk_core [all_outputs]
set side_load 4
set other_load 10
set_load $side_load [get_ports -filter "direction == output" {west_* east_*}]
set_load $other_load [get_ports -filter "direction == output" {north_* scan_out*}]
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# margins of the inputs and arrivals at the outputs, read on the ports' pins, since a port has
# no arrival property
set port_pins {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
    set pin [$iterator next]
    dict set port_pins [get_full_name $pin] $pin
}
$iterator finish
set margins {}
set arrivals {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name eq "clk_core"} {
        continue
    }
    set pin [dict get $port_pins $name]
    foreach edge {rise fall} {
        set slack [get_property $pin slack_max_$edge]
        set arrival [get_property $pin arrival_max_$edge]
        if {[finite $slack] && [finite $arrival]} {
            dict set margins $name setup $edge [expr {$period - $slack - $arrival}]
        }
        set slack [get_property $pin slack_min_$edge]
        set arrival [get_property $pin arrival_min_$edge]
        if {[finite $slack] && [finite $arrival]} {
            dict set margins $name hold $edge [expr {$arrival - $slack}]
        }
    }
}
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set load [expr {[string match {[we][ae]st_*} $name] ? $side_load : $other_load}]
    dict set arrivals $name load $load
    set pin [dict get $port_pins $name]
    foreach edge {rise fall} {
        foreach side {max min} {
            set arrival [get_property $pin arrival_${side}_$edge]
            if {[finite $arrival]} {
                dict set arrivals $name $side $edge $arrival
            }
        }
    }
}

# scan_en stays free, so that it and the scan inputs get arcs as well
write_timing_model -library_name tonbridge_sbr -cell_name tonbridge_sbr $raw_liberty

# reference register of the port budgets, as the constraints' helper picks it in sign-off's
# one-corner session of mode func
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_case_analysis 0 [get_ports scan_en]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk_core]
set mean [mean_clock_arrival clk_core]
if {[lindex $reference 2] ne "-reference_pin"} {
    error "at_mean_arrival gave no reference register: $reference"
}
set channel [open $reference_file w]
puts $channel [list $kit_corner [get_full_name [lindex $reference 3]] [format %.1f $mean]]
close $channel

# linear interpolation on a one-axis table, as the timer does it
proc table_at {axis values load} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $load > [lindex $axis $index+1]} {
        incr index
    }
    set x0 [lindex $axis $index]
    set x1 [lindex $axis $index+1]
    set y0 [lindex $values $index]
    set y1 [lindex $values $index+1]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}
proc numbers {text} {
    lmap value [split $text ,] {string trim $value}
}

# The model's checks become the derated margins, since the top's cell derate never reaches a
# check. Each clock-to-output arc becomes a late and an early arc, both anchored to the derated
# arrival at the specification's load; the early one carries an sdf_cond, because the timer keeps
# one of two otherwise equal arcs.
proc rewrite_timing {pin direction capacitance lines} {
    global margins arrivals late early
    set type ""
    foreach line $lines {
        if {[regexp {timing_type : (\w+);} $line -> type]} {
            break
        }
    }
    if {$type in {setup_rising hold_rising}} {
        set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
        set written {}
        set edge ""
        foreach line $lines {
            if {[regexp {(rise|fall)_constraint\(scalar\)} $line -> edge]} {
            } elseif {$edge ne "" && [regexp {^(\s*)values\("[^"]*"\);$} $line -> indent]} {
                if {![dict exists $margins $pin $check $edge]} {
                    error "$pin has a $check arc for $edge in the model but no $check path"
                }
                set line [format {%svalues("%.5f");} $indent [dict get $margins $pin $check $edge]]
                dict set margins $pin $check $edge written
                set edge ""
            } elseif {[regexp {_constraint\(} $line]} {
                error "$pin has a $check table that is not scalar"
            }
            lappend written $line
        }
        return [join $written \n]
    }
    if {$type ne "rising_edge" || $direction ne "output"} {
        return [join $lines \n]
    }
    set load [expr {$capacitance + [dict get $arrivals $pin load]}]
    set groups {}
    foreach side {max min} {
        set factor [expr {$side eq "max" ? $late : $early}]
        set written {}
        set edge ""
        foreach line $lines {
            if {[regexp {cell_(rise|fall)\(} $line -> edge]} {
            } elseif {$edge ne "" && [regexp {index_1\("([^"]*)"\)} $line -> axis]} {
            } elseif {$edge ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent text]} {
                if {![dict exists $arrivals $pin $side $edge]} {
                    error "$pin has a clock-to-output arc for $edge in the model but no $side arrival"
                }
                set values [numbers $text]
                set anchor [table_at [numbers $axis] $values $load]
                set target [dict get $arrivals $pin $side $edge]
                set shifted [lmap value $values {format %.5f [expr {$target + $factor * ($value - $anchor)}]}]
                set line [format {%svalues("%s");} $indent [join $shifted ,]]
                dict set arrivals $pin $side $edge written
                set edge ""
            } elseif {$side eq "min" && [regexp {^(\s*)timing_type : rising_edge;$} $line -> indent]} {
                lappend written $line
                set line "${indent}sdf_cond : \"early\";"
            }
            lappend written $line
        }
        lappend groups [join $written \n]
    }
    return [join $groups \n]
}

# rewrite the model pin by pin
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_area [expr {double([$die dx]) * [$die dy] / $units / $units}]
set channel [open $raw_liberty]
set raw [split [read $channel] \n]
close $channel
set supplies {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type eq "POWER"} {
        dict set supplies [$bterm getName] primary_power
    } elseif {$type eq "GROUND"} {
        dict set supplies [$bterm getName] primary_ground
    }
}
set out [list "/* generated by flow/views_liberty.tcl from the routed database; do not edit */"]
set pin ""
set direction ""
set capacitance 0.0
set group {}
set depth 0
set supply ""
foreach line $raw {
    if {$supply ne ""} {
        if {[regexp {^\s*\}$} $line]} {
            lappend out "    pg_pin(\"$supply\") {" "      pg_type : [dict get $supplies $supply];" \
                "      voltage_name : \"$supply\";" "    }"
            set supply ""
        }
        continue
    }
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
            lappend out [rewrite_timing $pin $direction $capacitance $group]
            set group {}
        }
        continue
    }
    if {[regexp {^\s*area : } $line]} {
        set line [format {    area : %.4f ;} $die_area]
    } elseif {[regexp {^\s*nom_voltage\s*: ([0-9.]+);} $line -> voltage]} {
        lappend out $line
        dict for {name type} $supplies {
            lappend out [format {  voltage_map (%s, %s);} $name [expr {$type eq "primary_power" ? $voltage : 0}]]
        }
        continue
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name] && [dict exists $supplies $name]} {
        set supply $name
        continue
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
        set capacitance 0.0
    } elseif {$pin ne "" && [regexp {^\s*direction : (\w+);} $line -> direction]} {
    } elseif {$pin ne "" && [regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
        set group [list $line]
        set depth 1
        continue
    }
    lappend out $line
}

# every derated figure must have found its arc
foreach {table kind} [list $margins check $arrivals clock-to-output] {
    dict for {name entries} $table {
        dict for {key edges} $entries {
            if {$key eq "load"} {
                continue
            }
            dict for {edge value} $edges {
                if {$value ne "written"} {
                    error "$name has a $key $kind path for $edge that the model lacks"
                }
            }
        }
    }
}

set channel [open $liberty w]
puts -nonewline $channel [join $out \n]
close $channel
file delete $raw_liberty
