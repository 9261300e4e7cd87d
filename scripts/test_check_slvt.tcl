source flow/settings.tcl
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$flow_dir/5_place.odb"}]
set bad_dir [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "build/own/bad"}]
set cases {
    slvt_over_cap {FAIL SLVT share 3[6-9]\.[0-9]% is above 35%}
    missing_database {FAIL no database}
}

# in a session of its own, a copy of the database gets SLVT twins for 38% of its cells
if {[info exists ::env(BAD_CASE)]} {
    read_db $source_db
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP} && [string match *_ASAP7_75t_L [$master getName]]} {
            lappend cells $inst
        }
    }
    set wanted [expr {round(0.38 * [llength $cells])}]
    set swapped 0
    foreach inst $cells {
        if {$swapped >= $wanted} {
            break
        }
        set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
    puts "swapped $swapped of [llength $cells] cells to SLVT"
    file mkdir $bad_dir
    write_db $bad_dir/$::env(BAD_CASE).odb
    exit
}

# each bad input must fail the check, with the expected message
set failures 0
dict for {case expected} $cases {
    file delete $bad_dir/$case.odb
    if {$case eq "slvt_over_cap"} {
        set ::env(BAD_CASE) $case
        exec openroad -no_init -exit scripts/test_check_slvt.tcl >@ stdout 2>@ stderr
        unset ::env(BAD_CASE)
    }
    set ::env(CHECK_DB) $bad_dir/$case.odb
    set status [catch {exec openroad -no_init -exit scripts/check_slvt.tcl 2>@1} output]
    unset ::env(CHECK_DB)
    if {$status && [regexp $expected $output]} {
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
