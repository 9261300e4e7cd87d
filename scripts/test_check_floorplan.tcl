source flow/settings.tcl
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$flow_dir/5_place.odb"}]
set source_report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$report_dir/2_floorplan.txt"}]
set bad_dir [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "$flow_dir/bad"}]
set cases {
    rotated_macro {macros: .* faces its pins to the centre}
    moved_pin {pins: west_ring_valid and east_ring_valid differ in offset or layer}
    broken_chain {scan: chain 3 does not run from scan_in}
    open_supply {supply: .*/VDD is not on a POWER net}
    split_synchroniser {scan: the reset synchroniser's first stage .* is not followed by one of its second stages}
    off_target_utilization {utilization: the floorplan report gives [0-9.]+% at synthesis, not the [0-9.]+% of the settings}
}

# the next flop of a chain and its SI pin, through buffers
proc successor {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return [list $load $iterm]
            }
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    return {}
}

# the first pin of that name that a port reaches, through its port buffer
proc port_sink {port pin} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $pin} {
                return $iterm
            }
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm Y] getNet]
            }
        }
    }
    error "no $pin pin behind port $port"
}

# in a session of its own, each case damages a copy of the placed database
if {[info exists ::env(BAD_CASE)]} {
    read_db $source_db
    set block [ord::get_db_block]
    switch $::env(BAD_CASE) {
        rotated_macro {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
                    set box [$inst getBBox]
                    $inst setPlacementStatus PLACED
                    $inst setOrient R180
                    $inst setLocation [$box xMin] [$box yMin]
                    $inst setPlacementStatus FIRM
                    break
                }
            }
        }
        moved_pin {
            set bpin [lindex [[$block findBTerm east_ring_valid] getBPins] 0]
            set box [lindex [$bpin getBoxes] 0]
            set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 960}] [$box xMax] [expr {[$box yMax] + 960}]]
            odb::dbBPin_destroy $bpin
            set bpin [odb::dbBPin_create [$block findBTerm east_ring_valid]]
            odb::dbBox_create $bpin {*}$shape
            $bpin setPlacementStatus FIRM
        }
        broken_chain {
            set first [port_sink scan_in\[3\] SI]
            set second_net [[[$first getInst] findITerm QN] getNet]
            foreach iterm [$second_net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    $iterm disconnect
                }
            }
        }
        open_supply {
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $scan_flop} {
                    [$inst findITerm VDD] disconnect
                    break
                }
            }
        }
        split_synchroniser {
            # move a flop from another chain in behind the first reset stage
            set first [[port_sink rst_core_n D] getInst]
            lassign [successor $first] second second_si
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] ne $scan_flop || [string match u_reset* [$inst getName]]} {
                    continue
                }
                set after [successor $inst]
                set before_net [[$inst findITerm SI] getNet]
                if {[llength $after] && [llength [$before_net getBTerms]] == 0} {
                    lassign $after next next_si
                    set moved $inst
                    break
                }
            }
            set moved_si [$moved findITerm SI]
            set first_net [$second_si getNet]
            set moved_net [$next_si getNet]
            $moved_si disconnect
            $moved_si connect $first_net
            $second_si disconnect
            $second_si connect $moved_net
            $next_si disconnect
            $next_si connect $before_net
        }
    }
    file mkdir $bad_dir
    write_db $bad_dir/$::env(BAD_CASE).odb
    exit
}

# the placed database with a floorplan report two points off the part's utilization setting
file mkdir $bad_dir
set channel [open $source_report]
set report [read $channel]
close $channel
set off_target [format %.1f [expr {100 * $utilization_target + 2.0}]]
if {![regsub {utilization_pct [0-9.]+} $report "utilization_pct $off_target" report]} {
    puts "no utilization_pct in $source_report"
    exit 1
}
set channel [open $bad_dir/off_target_utilization.txt w]
puts -nonewline $channel $report
close $channel

# each damaged copy must fail the check, with the expected message
set failures 0
dict for {case expected} $cases {
    if {$case eq "off_target_utilization"} {
        set ::env(CHECK_DB) $source_db
        set ::env(CHECK_REPORT) $bad_dir/$case.txt
    } else {
        set ::env(BAD_CASE) $case
        exec openroad -no_init -threads 4 -exit scripts/test_check_floorplan.tcl >@ stdout 2>@ stderr
        unset ::env(BAD_CASE)
        set ::env(CHECK_DB) $bad_dir/$case.odb
        set ::env(CHECK_REPORT) $source_report
    }
    set status [catch {exec openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl 2>@1} output]
    unset ::env(CHECK_DB) ::env(CHECK_REPORT)
    if {$status && [regexp "FAIL $expected" $output]} {
        puts "$case: the check fails as it must"
    } else {
        puts "$case: the check did not report '$expected'"
        puts $output
        incr failures
    }
}
puts "[expr {[dict size $cases] - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
