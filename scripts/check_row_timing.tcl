# clk_core at the base part's period, and no skew required beyond zero, unless a speed grade
# gives its own
set period 888.0
set skew_required 0.0
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -period {set period $value}
        -skew {set skew_required $value}
        default {
            puts "usage: check_row_timing.tcl ?-period PS? ?-skew PS? WORK_DIR SETUP_VIEW HOLD_VIEW"
            exit 2
        }
    }
}
if {![string is double -strict $period] || $period <= 0 || ![string is double -strict $skew_required] || $skew_required < 0} {
    puts "check_row_timing: FAIL (period '$period' or skew '$skew_required' is not a number of ps)"
    exit 1
}
lassign $argv work_dir setup_view hold_view
set setup_uncertainty 27.0
set hold_uncertainty 8.0
set budget 310.0
set session_limit 600
file mkdir $work_dir

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# corner, Liberty and the mean clock arrival of each view (corner:liberty:reference file)
proc view {text} {
    lassign [split $text :] corner liberty reference
    foreach file [list $liberty $reference] {
        if {![file exists $file]} {
            fail "no file $file"
            return {}
        }
    }
    set channel [open $reference]
    set mean [lindex [string trim [read $channel]] 2]
    close $channel
    if {![string is double -strict $mean]} {
        fail "$reference gives no mean clock arrival"
        return {}
    }
    return [list $corner $liberty $mean]
}

# one session: {direction {pin edge slack arrival}...}; a crash, an unmatched pin, a pin without
# a check or a missing end line fails
proc run_row {liberty check skew name} {
    global work_dir session_limit period
    set output $work_dir/$name.tsv
    file delete $output
    set command [list env ROW_LIBERTY=$liberty ROW_CHECK=$check ROW_SKEW=$skew ROW_PERIOD=$period ROW_OUT=$output \
        timeout $session_limit sta -no_init -no_splash -exit scripts/row_timing.tcl]
    if {[catch {exec {*}$command > $work_dir/$name.log 2>@1} message]} {
        fail "row session $name failed ($message), see $work_dir/$name.log"
        return {}
    }
    if {![file exists $output]} {
        fail "row session $name wrote no timing"
        return {}
    }
    set channel [open $output]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
        fail "$output is cut short"
        return {}
    }
    set paths {}
    foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "unmatched" && [llength $fields] == 2} {
            fail "unmatched pin: [lindex $fields 1]"
            continue
        }
        lassign $fields kind direction pin edge slack arrival
        if {[llength $fields] != 6 || $kind ne "path" || $direction ni {eastbound westbound} || $edge ni {rise fall}} {
            fail "$output: unparsed line '$line'"
            continue
        }
        if {$slack eq "none" || ![string is double -strict $arrival]} {
            fail "$name: $pin ($edge) has no $check check"
            continue
        }
        dict lappend paths $direction [list $pin $edge $slack $arrival]
    }
    foreach direction {eastbound westbound} {
        if {![dict exists $paths $direction]} {
            fail "$name: no $direction path"
        }
    }
    return $paths
}

proc worst {paths direction} {
    lindex [lsort -real -index 2 [dict get $paths $direction]] 0
}

set setup [view $setup_view]
set hold [view $hold_view]
if {![llength $setup] || ![llength $hold]} {
    puts "check_row_timing: FAIL ($failures failures)"
    exit 1
}
lassign $setup setup_corner setup_liberty setup_mean
lassign $hold hold_corner hold_liberty hold_mean

# neighbour paths at equal clock arrival
set setup_paths [run_row $setup_liberty setup 0 setup_$setup_corner]
set hold_paths [run_row $hold_liberty hold 0 hold_$hold_corner]
if {$failures} {
    puts "check_row_timing: FAIL ($failures failures)"
    exit 1
}
set available [expr {$period - $setup_uncertainty}]
foreach direction {eastbound westbound} {
    lassign [worst $setup_paths $direction] pin edge slack arrival
    set setup_slack($direction) $slack
    set requirement [expr {$available - $slack - $arrival}]
    puts [format "%s setup at %s: worst slack %+.1f ps at %s (%s), clock-to-output %.1f ps and setup %.1f ps against %.0f ps" \
        $direction $setup_corner $slack $pin $edge $arrival $requirement $available]
    puts [format "    of the %.0f ps, the sender takes %.1f ps after its mean clock arrival and the receiver %.1f ps up to its next one, against budgets of %.0f ps each" \
        $available [expr {$arrival - $setup_mean}] [expr {$requirement + $setup_mean}] $budget]
    if {$slack < 0} {
        fail [format "%s setup at %s misses by %.1f ps at zero skew" $direction $setup_corner [expr {-$slack}]]
    }
    lassign [worst $hold_paths $direction] pin edge slack arrival
    set hold_slack($direction) $slack
    set requirement [expr {$arrival - $slack - $hold_uncertainty}]
    puts [format "%s hold at %s: worst slack %+.1f ps at %s (%s), clock-to-output %.1f ps and hold %.1f ps" \
        $direction $hold_corner $slack $pin $edge $arrival $requirement]
    if {$slack < 0} {
        fail [format "%s hold at %s misses by %.1f ps at zero skew" $direction $hold_corner [expr {-$slack}]]
    }
}

# B's clock later gives eastbound setup and westbound hold the skew and takes it from the other
# two; earlier, the other way round
set later [expr {min($hold_slack(eastbound), $setup_slack(westbound))}]
set later_bound [expr {$hold_slack(eastbound) < $setup_slack(westbound) ? "eastbound hold" : "westbound setup"}]
set earlier [expr {min($setup_slack(eastbound), $hold_slack(westbound))}]
set earlier_bound [expr {$setup_slack(eastbound) < $hold_slack(westbound) ? "eastbound setup" : "westbound hold"}]
foreach {amount bound word} [list $later $later_bound later $earlier $earlier_bound earlier] {
    if {$amount >= 0} {
        puts [format "skew tolerated with B's clock %s than A's: up to %.1f ps, bound by %s" $word $amount $bound]
    } else {
        puts [format "skew tolerated with B's clock %s than A's: none, %s misses by %.1f ps at zero skew" $word $bound [expr {-$amount}]]
    }
}
if {$later + $earlier >= 0} {
    puts [format "skew at which the row passes, B's clock against A's: %+.1f to %+.1f ps" [expr {-$earlier}] $later]
} else {
    puts "no skew lets the row pass"
}

# the neighbour skew that a speed grade must tolerate each way
if {$skew_required > 0} {
    puts [format "skew required each way: %.1f ps" $skew_required]
    foreach {amount bound word} [list $later $later_bound later $earlier $earlier_bound earlier] {
        if {$amount < $skew_required} {
            fail [format "skew window: with B's clock %s than A's the row tolerates %.1f ps, less than the %.1f ps required (bound by %s)" \
                $word $amount $skew_required $bound]
        }
    }
}

# the timer must agree at both limits, and fail a picosecond beyond each
if {$later + $earlier >= 0} {
    foreach {skew name expect} [list $later later pass [expr {$later + 1}] beyond_later fail \
            [expr {-$earlier}] earlier pass [expr {-$earlier - 1}] beyond_earlier fail] {
        set worst_slack {}
        foreach {liberty check corner} [list $setup_liberty setup $setup_corner $hold_liberty hold $hold_corner] {
            set paths [run_row $liberty $check $skew ${check}_${corner}_$name]
            foreach direction [dict keys $paths] {
                lappend worst_slack [lindex [worst $paths $direction] 2]
            }
        }
        if {![llength $worst_slack]} {
            continue
        }
        set least [tcl::mathfunc::min {*}$worst_slack]
        if {($expect eq "pass" && $least < -0.05) || ($expect eq "fail" && $least >= 0)} {
            fail [format "at a skew of %+.1f ps the worst slack is %+.2f ps, where the limits say %s" $skew $least $expect]
        }
    }
}

if {$failures} {
    puts "check_row_timing: FAIL ($failures failures)"
    exit 1
}
puts "check_row_timing: PASS"
