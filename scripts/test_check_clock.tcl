source flow/settings.tcl
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$flow_dir/6_cts.odb"}]
set bad_dir [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "build/own/bad"}]
set cases {
    late_port_register {FAIL [0-9]+ of [0-9]+ port registers lie more than 30 ps from the mean}
    late_root {FAIL insertion delay [0-9.]+ ps is above 350 ps}
    slew_limit {FAIL [0-9]+ of [0-9]+ clock tree pins have a slew above 20 ps}
    unrouted {FAIL .* has no routed signal net to extract}
    missing_database {FAIL no database}
}

# a chain of buffers between a net and the pins that it fed
proc delay_chain {loads count name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set net [[lindex $loads 0] getNet]
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    foreach iterm $loads {
        $iterm disconnect
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $master ${name}_$stage]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$stage]
        [$buffer findITerm Y] connect $net
    }
    foreach iterm $loads {
        $iterm connect $net
    }
}

# in a session of its own, each case damages a copy of the database with a clock tree
if {[info exists ::env(BAD_CASE)]} {
    read_db $source_db
    set block [ord::get_db_block]
    switch $::env(BAD_CASE) {
        late_port_register {
            # the register behind east_ring_valid, through buffers and inverters
            set net [[$block findBTerm east_ring_valid] getNet]
            while {1} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                    break
                }
                set net [[$driver findITerm A] getNet]
            }
            delay_chain [list [$driver findITerm CLK]] 4 late_clock
        }
        late_root {
            set net [[$block findBTerm clk_core] getNet]
            delay_chain [$net getITerms] 8 late_root
        }
        unrouted {
            foreach net [$block getNets] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    file mkdir $bad_dir
    write_db $bad_dir/clock_$::env(BAD_CASE).odb
    exit
}

# each bad input must fail the check, with the expected message; timing cases use placement
# parasitics, since the added buffers have no wires
set failures 0
set ::env(CHECK_CORNERS) slow
dict for {case expected} $cases {
    file delete $bad_dir/clock_$case.odb
    if {$case in {late_port_register late_root unrouted}} {
        set ::env(BAD_CASE) $case
        exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr
        unset ::env(BAD_CASE)
        set ::env(CHECK_DB) $bad_dir/clock_$case.odb
    } elseif {$case eq "slew_limit"} {
        set ::env(CHECK_DB) $source_db
        set ::env(CHECK_EXTRA_SDC) tests/own/clock_slew_limit.sdc
    } else {
        set ::env(CHECK_DB) $bad_dir/clock_$case.odb
    }
    if {$case ne "unrouted"} {
        set ::env(CHECK_PARASITICS) placement
    }
    set status [catch {exec openroad -no_init -threads 4 -exit scripts/check_clock.tcl 2>@1} output]
    unset -nocomplain ::env(CHECK_DB) ::env(CHECK_EXTRA_SDC) ::env(CHECK_PARASITICS)
    if {$status && [regexp $expected $output]} {
        puts "$case: the check fails as it must"
        puts "    [lindex [lsearch -all -inline -regexp [split $output \n] $expected] 0]"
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
