source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/6_final.odb"}]
set check_corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : $corners}]
set work_dir [expr {[info exists ::env(CHECK_WORK_DIR)] ? $::env(CHECK_WORK_DIR) : "build/own/clock"}]
set rcx_rules $platform_dir/rcx_patterns.rules
set max_insertion 350.0
set max_skew 80.0
set max_port_offset 30.0
set insertion_corner slow

proc fail {message} {
    lappend ::failures $message
}
set failures {}

# the worst few of a list of {value name} pairs, largest first
proc worst {items {count 5}} {
    set lines {}
    foreach item [lrange [lsort -real -decreasing -index 0 $items] 0 [expr {$count - 1}]] {
        lappend lines [format "    %.1f ps  %s" {*}$item]
    }
    return [join $lines \n]
}

proc finish {label summary} {
    if {[llength $::failures]} {
        foreach failure $::failures {
            puts "FAIL $failure"
        }
        puts "check_clock $label: [llength $::failures] failures ($summary)"
        exit 1
    }
    puts "check_clock $label: pass ($summary)"
    exit 0
}

# extraction session: ASAP7 has one set of RC rules, so one SPEF serves every corner
if {[info exists ::env(CHECK_STEP)] && $::env(CHECK_STEP) eq "extract"} {
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        fail "$database has no routed signal net to extract; give CHECK_SPEF, or CHECK_PARASITICS=placement for a run on an unrouted tree"
        finish extraction "no parasitics"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $::env(CHECK_SPEF)
    finish extraction "$routed routed nets extracted to $::env(CHECK_SPEF)"
}

# measuring session: one mode at one corner
if {[info exists ::env(CHECK_CORNER)]} {
    set corner $::env(CHECK_CORNER)
    set mode $::env(SIGNOFF_MODE)
    read_db $database
    source $platform_dir/liberty_suppressions.tcl
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }

    # record any clock-path slew limit as the SDC sets it
    set clock_slew_limit ""
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value [lsearch -inline -regexp $args {^[0-9.]+$}]
            if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
                set ::clock_slew_limit $value
            }
        }
        uplevel 1 [list sdc_set_max_transition {*}$args]
    }
    set ::clock_tree_built 1
    read_sdc $sdc_file
    if {[info exists ::env(CHECK_EXTRA_SDC)]} {
        read_sdc $::env(CHECK_EXTRA_SDC)
    }

    if {[info exists ::env(CHECK_SPEF)]} {
        read_spef $::env(CHECK_SPEF)
        set parasitics "extracted"
    } else {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }

    # the tree, from the clock port through buffers, inverters and the clock inputs of the gates
    # to the first register or macro pin on each branch
    set register_cells {}
    foreach pin [sta::all_registers -clock_pins] {
        dict set register_cells [get_full_name [$pin instance]] 1
    }
    set slew_items {}
    set sink_pins {}
    set seen {}
    set drivers [list [sta::get_port_pin [get_ports clk_core]]]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set pins [list $driver]
        set iterator [$driver connected_pin_iterator]
        while {[$iterator has_next]} {
            set pin [$iterator next]
            if {[$pin is_load]} {
                lappend pins $pin
            }
        }
        $iterator finish
        foreach pin $pins {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            lappend slew_items [list [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] $name]
            if {$pin eq $driver} {
                continue
            }
            set inst [$pin instance]
            set cell [[$inst cell] name]
            set gate [string match ICG* $cell]
            if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || (!$gate && [dict exists $register_cells [get_full_name $inst]])} {
                lappend sink_pins $pin
                continue
            }
            if {$gate && [$pin port_name] ne "CLK"} {
                continue
            }
            set outputs [$inst pin_iterator]
            while {[$outputs has_next]} {
                set out [$outputs next]
                if {[$out is_driver]} {
                    lappend drivers $out
                }
            }
            $outputs finish
        }
    }

    # registers by their clock pins, and macros by the clock pins that the tree reaches; the
    # arrival of a register is midway between its early and late arrival, as for the port
    # budgets, and the insertion delay is the late arrival
    set flops {}
    set macros {}
    set unclocked {}
    foreach pin $sink_pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        set entry [list [get_full_name $pin] [expr {($early + $late) / 2}] $late]
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            lappend macros $entry
        } else {
            lappend flops $entry
        }
    }
    set off_tree {}
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match ICG* [[[$pin instance] cell] name]] && ![dict exists $seen [get_full_name $pin]]} {
            lappend off_tree [get_full_name $pin]
        }
    }
    if {[llength $off_tree]} {
        fail "[llength $off_tree] register clock pins are not on the tree from clk_core, among them [lrange $off_tree 0 4]"
    }
    if {[llength $unclocked]} {
        fail "[llength $unclocked] register clock pins get no rising clock edge from the timer, among them [lrange $unclocked 0 4]"
    }
    if {![llength $flops]} {
        fail "no register is clocked in $database"
        finish "$mode $corner" "nothing measured"
    }
    set sinks [concat $flops $macros]
    set arrivals [lmap entry $sinks {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 1}]] / [llength $flops]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set insertion [tcl::mathfunc::max {*}[lmap entry $sinks {lindex $entry 2}]]
    set skew [expr {$latest - $earliest}]
    set flop_arrivals [lmap entry $flops {lindex $entry 1}]
    set flop_skew [expr {[tcl::mathfunc::max {*}$flop_arrivals] - [tcl::mathfunc::min {*}$flop_arrivals]}]

    # insertion delay at the slow corner
    if {$corner eq $insertion_corner && $insertion > $max_insertion} {
        set items [lmap entry $sinks {list [lindex $entry 2] [lindex $entry 0]}]
        fail [format "insertion delay %.1f ps is above %.0f ps; the latest registers:\n%s" \
            $insertion $max_insertion [worst $items]]
    }

    # skew over all registers, macro clock pins included
    if {$skew > $max_skew} {
        set late_items [lmap entry $sinks {list [expr {[lindex $entry 1] - $earliest}] "[lindex $entry 0] (after the earliest)"}]
        set early_items [lmap entry $sinks {list [expr {$latest - [lindex $entry 1]}] "[lindex $entry 0] (before the latest)"}]
        fail [format "skew %.1f ps is above %.0f ps (%.1f to %.1f ps); the extremes:\n%s\n%s" \
            $skew $max_skew $earliest $latest [worst $late_items 3] [worst $early_items 3]]
    }

    # registers on port paths: D reached from an input, or the start of a path to an output;
    # the clock, scan enable and scan ports are held or unused in the functional mode
    set inputs [get_ports -filter "direction == input" {south_* rst_core_n west_* east_*}]
    set outputs [get_ports -filter "direction == output" {north_* west_* east_*}]
    set port_cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {![get_property $pin is_register_clock] && [$pin port_name] ni {SI SE}} {
            dict set port_cells [get_full_name [$pin instance]] 1
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            dict set port_cells [get_full_name [$pin instance]] 1
        }
    }
    set port_items {}
    foreach entry $flops {
        if {[dict exists $port_cells [regsub {/[^/]+$} [lindex $entry 0] ""]]} {
            set offset [expr {[lindex $entry 1] - $mean}]
            lappend port_items [list [expr {abs($offset)}] [format "%s (%+.1f ps)" [lindex $entry 0] $offset]]
        }
    }
    if {![llength $port_items]} {
        fail "no register on a port path was found"
    }
    set port_offset [tcl::mathfunc::max 0 {*}[lmap item $port_items {lindex $item 0}]]
    if {$port_offset > $max_port_offset} {
        set over [llength [lmap item $port_items {expr {[lindex $item 0] > $max_port_offset ? 1 : [continue]}}]]
        fail [format "%d of %d port registers lie more than %.0f ps from the mean arrival %.1f ps; the worst:\n%s" \
            $over [llength $port_items] $max_port_offset $mean [worst $port_items]]
    }

    # slew at every pin of the tree where the SDC limits clock-path slew
    set tree_pins [llength $slew_items]
    set worst_slew [tcl::mathfunc::max {*}[lmap item $slew_items {lindex $item 0}]]
    set slew_note "no clock-path slew limit in the SDC"
    if {$clock_slew_limit ne ""} {
        set slew_note [format "clock-path slew limit %s ps" $clock_slew_limit]
        set over [lmap item $slew_items {expr {[lindex $item 0] > $clock_slew_limit ? $item : [continue]}}]
        if {[llength $over]} {
            fail [format "%d of %d clock tree pins have a slew above %s ps; the worst:\n%s" \
                [llength $over] $tree_pins $clock_slew_limit [worst $over]]
        }
    }
    finish "$mode $corner" [format "%s; %d flops, %d macros; insertion %.1f ps, arrival %.1f to %.1f ps, skew %.1f ps (flops alone %.1f ps), mean %.1f ps; %d port registers, worst %.1f ps from the mean; %d tree pins, worst slew %.1f ps, %s" \
        $parasitics [llength $flops] [llength $macros] $insertion $earliest $latest $skew $flop_skew $mean \
        [llength $port_items] $port_offset $tree_pins $worst_slew $slew_note]
}

# every mode and corner in a session of its own, on one set of parasitics
if {![file exists $database]} {
    puts "FAIL no database $database"
    puts "check_clock: 1 failure"
    exit 1
}
file mkdir $work_dir
if {[info exists ::env(CHECK_SPEF)]} {
    set spef $::env(CHECK_SPEF)
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    set spef ""
} else {
    set spef $work_dir/[file rootname [file tail $database]].spef
    file delete $spef
    set ::env(CHECK_STEP) extract
    set ::env(CHECK_SPEF) $spef
    set status [catch {exec openroad -no_init -threads 4 -exit [info script] 2>@1} output]
    unset ::env(CHECK_STEP) ::env(CHECK_SPEF)
    puts [join [lsearch -all -inline -regexp [split $output \n] {^(FAIL|check_clock|    )}] \n]
    if {$status} {
        puts "check_clock: extraction failed"
        exit 1
    }
}
if {$spef ne "" && ![file exists $spef]} {
    puts "FAIL no parasitics $spef"
    puts "check_clock: 1 failure"
    exit 1
}
if {$spef ne ""} {
    set ::env(CHECK_SPEF) $spef
}

# the tree is timed in the functional mode, and in the shift mode too where the SDC limits
# clock-path slew. With scan_en held at 1 the timer keeps only the falling arc through
# ICGx1, so that registers behind the gates get no rising edge and a shift session fails.
proc measure {mode corner} {
    set ::env(SIGNOFF_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec openroad -no_init -threads 4 -exit [info script] 2>@1} output]
    set lines [lsearch -all -inline -regexp [split $output \n] {^(FAIL|check_clock|    )}]
    if {![llength [lsearch -all -regexp $lines {^check_clock }]]} {
        lappend lines "FAIL the $mode $corner session ended without a verdict" {*}[lrange [split $output \n] end-10 end]
        set status 1
    }
    puts [join $lines \n]
    return [list $status [regexp {clock-path slew limit [0-9]} $output]]
}
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func"}]
set failed 0
set sessions 0
set slew_limited 0
foreach mode $modes {
    foreach corner $check_corners {
        lassign [measure $mode $corner] status limited
        incr failed $status
        incr sessions
        set slew_limited [expr {$slew_limited || $limited}]
    }
}
if {$slew_limited && "shift" ni $modes} {
    foreach corner $check_corners {
        lassign [measure shift $corner] status limited
        incr failed $status
        incr sessions
    }
}
unset ::env(CHECK_CORNER)
if {$failed} {
    puts "check_clock: $failed of $sessions sessions failed"
    exit 1
}
puts "check_clock: pass"
