source flow/settings.tcl

# a speed grade's period goes to the check as -period
set period_option {}
if {[lindex $argv 0] eq "-period"} {
    set period_option [lrange $argv 0 1]
    set argv [lrange $argv 2 end]
}
lassign $argv good_liberty work_dir
file mkdir $work_dir

# each bad Liberty must fail the check with the expected messages; an arc moved by 11 ps must
# show at every load, driver and edge point, where the model's own error of up to 1.3 ps adds to it,
# checks that do not follow the input's edge must show with the slowest edges, a clock pin
# without a slew limit leaves the slowest edges undefined, and a model under another cell name
# than the part's does not link
set moved {}
foreach point {specification half_load twice_load weak_driver strong_driver input_limit} {
    lappend moved "FAIL ss $point: east_ring_valid late (rise|fall) is -1\\d\\.\\d ps off"
}
set cases [list \
    late_moved {move_liberty_arc east_ring_valid late 11} $moved \
    hold_dropped {move_liberty_arc west_ring_valid hold drop} \
        {{FAIL ss specification: west_ring_valid hold (rise|fall) is missing from the model}} \
    single_valued {scalar_liberty_checks {west_gradient_tap[1]}} \
        {{FAIL ss input_limit: west_gradient_tap\[1\] setup (rise|fall) is \+\d+\.\d ps off}} \
    clock_unlimited {drop_limit clk_core} \
        {{FAIL model session at ss input_limit failed .*gives input clk_core no max_transition}} \
    cut_short {} {{FAIL (model session at ss \w+ failed|.*cut short|no timing written)}} \
    other_cell {rename_cell} {{FAIL model session at ss specification failed}}]
set failures 0
foreach {name change expected} $cases {
    set bad $work_dir/$name.lib
    if {$change eq "rename_cell"} {
        set channel [open $good_liberty]
        set text [read $channel]
        close $channel
        set cell "cell (\"$view_cell\")"
        if {[string first $cell $text] < 0} {
            puts "FAIL $name: no $cell in $good_liberty"
            incr failures
            continue
        }
        set channel [open $bad w]
        puts -nonewline $channel [string map [list $cell "cell (\"${view_cell}_other\")"] $text]
        close $channel
    } elseif {[lindex $change 0] eq "drop_limit"} {
        set channel [open $good_liberty]
        set text [read $channel]
        close $channel
        set pattern [format {(pin\("%s"\) \{\n\s*direction : input;\n)\s*max_transition : [^;]+;\n} [lindex $change 1]]
        if {![regsub $pattern $text {\1} text]} {
            puts "FAIL $name: no max_transition on [lindex $change 1] in $good_liberty"
            incr failures
            continue
        }
        set channel [open $bad w]
        puts -nonewline $channel $text
        close $channel
    } elseif {[llength $change]} {
        set change [lassign $change script]
        if {[catch {exec tclsh scripts/$script.tcl $good_liberty $bad {*}$change} message]} {
            puts "FAIL $name: no bad Liberty made: $message"
            incr failures
            continue
        }
        puts $message
    } else {
        set channel [open $good_liberty]
        set text [read $channel]
        close $channel
        set channel [open $bad w]
        puts -nonewline $channel [string range $text 0 [expr {[string length $text] / 2}]]
        close $channel
    }
    set status [catch {exec tclsh scripts/check_model_accuracy.tcl {*}$period_option $work_dir/$name ss:$bad 2>@1} output]
    if {!$status} {
        puts "FAIL $name: the check passed"
        incr failures
        continue
    }
    set missing {}
    foreach pattern $expected {
        if {![regexp -line $pattern $output]} {
            lappend missing $pattern
        }
    }
    if {[llength $missing]} {
        puts "FAIL $name: the check failed without '[join $missing {', '}]':\n$output"
        incr failures
    } else {
        foreach pattern $expected {
            puts "$name: fails as it should: [lindex [regexp -inline -line $pattern $output] 0]"
        }
    }
}
if {$failures} {
    puts "test_check_model_accuracy: FAIL ($failures cases)"
    exit 1
}
puts "test_check_model_accuracy: PASS"
