source flow/settings.tcl
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$flow_dir/5_place.odb"}]
set bad_dir [expr {[info exists ::env(BAD_DIR)] ? $::env(BAD_DIR) : "build/own/bad"}]
set cases {
    removed_group {FAIL group 07 is missing}
    input_on_signal {FAIL spare_g10_nand2_0/A is on .*, not a tie-low net}
    loaded_output {FAIL spare_g12_inv_0/Y drives .*, which has a load}
    group_in_pin_band {FAIL group [0-9]+ lies in the west pin band}
    group_in_pin_channel {FAIL group [0-9]+ lies in the pin channel of u_skew_aligner.u_align_ram0.u_macro}
    uncovered_registers {FAIL register .* is [0-9.]+ um from group [0-9]+, its nearest}
    too_few_spares {FAIL [0-9]+ spare cells are 0\.[0-9]+% of [0-9]+ placed cells, outside 1 to 2%}
    missing_revision_cell {FAIL 3 metal revision cells of TIEHIx1_ASAP7_75t_L, not 4}
    untied_flop {FAIL spare_g20_flop_0/SE is on .*, not a tie-low net}
    missing_database {FAIL no database}
    used_spare_unconnected {FAIL spare_g15_nand2_0/A of a used spare is on a tie net}
    used_spare_unknown {FAIL used spare spare_g99_inv_0 is no spare cell of the layout}
    used_list_missing {FAIL no list of used spares}
}

# lists of used spares that the undamaged database contradicts
set used_lists {
    used_spare_unconnected spare_g15_nand2_0
    used_spare_unknown spare_g99_inv_0
}

proc group_numbers {} {
    set numbers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_g0*(\d+)_} [$inst getName] -> number]} {
            dict set numbers $number 1
        }
    }
    return [lsort -integer [dict keys $numbers]]
}
proc group_cells {number} {
    set prefix [format spare_g%02d_ $number]
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "test_check_spares: no group [format %02d $number] in the database"
    }
    return $cells
}
proc group_box {number} {
    set boxes [lmap inst [group_cells $number] {$inst getBBox}]
    list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
        [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
}

# the group whose box lies nearest a point, Manhattan
proc group_near {x y {except {}}} {
    set best ""
    foreach number [group_numbers] {
        if {$number in $except} {
            continue
        }
        lassign [group_box $number] x0 y0 x1 y1
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $number
        }
    }
    return $nearest
}

# the damage lifts the dont_touch marks that would refuse it
proc unmark {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}
proc remark {inst} {
    if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_*_tie_low_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}
proc remove_group {number} {
    foreach inst [group_cells $number] {
        unmark $inst
    }
    foreach inst [group_cells $number] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [string match spare_* [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}
proc move_group {number dx dy} {
    foreach inst [group_cells $number] {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $inst setPlacementStatus FIRM
    }
}
proc signal_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::scan_flop && ![string match spare_* [$inst getName]]} {
            return [[$inst findITerm QN] getNet]
        }
    }
}

# in a session of its own, each case damages a copy of the database
if {[info exists ::env(BAD_CASE)]} {
    read_db $source_db
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    switch $::env(BAD_CASE) {
        removed_group {
            remove_group 7
        }
        input_on_signal {
            unmark [$block findInst spare_g10_nand2_0]
            set iterm [[$block findInst spare_g10_nand2_0] findITerm A]
            $iterm disconnect
            $iterm connect [signal_net]
            remark [$block findInst spare_g10_nand2_0]
        }
        loaded_output {
            unmark [$block findInst spare_g12_inv_0]
            unmark [$block findInst spare_g12_buf_0]
            set net [odb::dbNet_create $block spare_g12_inv_0_out]
            [[$block findInst spare_g12_inv_0] findITerm Y] connect $net
            set load [[$block findInst spare_g12_buf_0] findITerm A]
            $load disconnect
            $load connect $net
            remark [$block findInst spare_g12_inv_0]
            remark [$block findInst spare_g12_buf_0]
        }
        group_in_pin_band {
            # the group nearest the middle of the west pins moves to the die edge
            set ys {}
            foreach bterm [$block getBTerms] {
                if {[string match west_* [$bterm getName]]} {
                    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                    lappend ys [$box yMin]
                }
            }
            set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            set number [group_near 0 $middle]
            lassign [group_box $number] x0
            move_group $number [expr {-$x0}] 0
            puts "group $number moved into the west pin band"
        }
        group_in_pin_channel {
            # the group nearest the west aligner's pin edge moves against it, just outside the halo
            set macro [$block findInst u_skew_aligner.u_align_ram0.u_macro]
            set box [$macro getBBox]
            set number [group_near [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            lassign [group_box $number] x0 y0 x1 y1
            set y [expr {max($y0, [$box yMin])}]
            move_group $number [expr {[$box xMax] + round(($macro_halo + 0.5) * $dbu) - $x0}] [expr {$y - $y0}]
            puts "group $number moved into the pin channel of [$macro getName]"
        }
        uncovered_registers {
            # the group nearest the centre of the core and its four nearest neighbours move onto the
            # last group, which leaves the middle of the core without spares
            set core [$block getCoreArea]
            set moved [list [group_near [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
            lassign [group_box [lindex $moved 0]] x0 y0 x1 y1
            set centre_x [expr {($x0 + $x1) / 2}]
            set centre_y [expr {($y0 + $y1) / 2}]
            set step [expr {round(16 * $dbu)}]
            foreach {dx dy} [list -$step 0 $step 0 0 -$step 0 $step] {
                lappend moved [group_near [expr {$centre_x + $dx}] [expr {$centre_y + $dy}] $moved]
            }
            lassign [group_box [lindex [group_numbers] end]] target_x target_y
            foreach number $moved {
                lassign [group_box $number] x0 y0
                move_group $number [expr {$target_x - $x0}] [expr {$target_y - $y0}]
            }
            puts "groups $moved moved onto group [lindex [group_numbers] end]"
        }
        too_few_spares {
            set numbers [group_numbers]
            foreach number [lrange $numbers [expr {[llength $numbers] / 2}] end] {
                remove_group $number
            }
        }
        missing_revision_cell {
            foreach inst [$block getInsts] {
                if {[string first u_revision [$inst getName]] >= 0 && [[$inst getMaster] getName] eq "TIEHIx1_ASAP7_75t_L"} {
                    unmark $inst
                    odb::dbInst_destroy $inst
                    break
                }
            }
        }
        untied_flop {
            unmark [$block findInst spare_g20_flop_0]
            set iterm [[$block findInst spare_g20_flop_0] findITerm SE]
            $iterm disconnect
            $iterm connect [[$block findBTerm scan_en] getNet]
            remark [$block findInst spare_g20_flop_0]
        }
    }
    file mkdir $bad_dir
    write_db $bad_dir/spares_$::env(BAD_CASE).odb
    exit
}

# each damaged copy must fail the check, with the expected message
set failures 0
dict for {case expected} $cases {
    file delete $bad_dir/spares_$case.odb
    if {[string match used_* $case]} {
        file mkdir $bad_dir
        set list_file $bad_dir/spares_$case.txt
        file delete $list_file
        if {[dict exists $used_lists $case]} {
            set channel [open $list_file w]
            puts $channel [dict get $used_lists $case]
            close $channel
        }
        set ::env(CHECK_SPARES_USED) $list_file
        set ::env(CHECK_DB) $source_db
    } else {
        if {$case ne "missing_database"} {
            set ::env(BAD_CASE) $case
            exec openroad -no_init -exit scripts/test_check_spares.tcl >@ stdout 2>@ stderr
            unset ::env(BAD_CASE)
        }
        set ::env(CHECK_DB) $bad_dir/spares_$case.odb
    }
    set status [catch {exec openroad -no_init -exit scripts/check_spares.tcl 2>@1} output]
    unset ::env(CHECK_DB)
    unset -nocomplain ::env(CHECK_SPARES_USED)
    if {$status && [regexp $expected $output]} {
        puts "$case: the check fails as it must"
        foreach line [lrange [regexp -all -inline -line {^FAIL .*$} $output] 0 2] {
            puts "    $line"
        }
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
