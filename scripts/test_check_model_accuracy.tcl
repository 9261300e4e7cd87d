lassign $argv good_liberty work_dir
file mkdir $work_dir

# each bad Liberty must fail the check, with the expected message
set cases {
    late_moved {east_ring_valid late 11} {FAIL ss: east_ring_valid late (rise|fall) is -11\.\d ps off}
    hold_dropped {west_ring_valid hold drop} {FAIL ss: west_ring_valid hold (rise|fall) is missing from the model}
    cut_short {} {FAIL (model session at ss failed|.*cut short|no timing written)}
}
set failures 0
foreach {name change expected} $cases {
    set bad $work_dir/$name.lib
    if {[llength $change]} {
        if {[catch {exec tclsh scripts/move_liberty_arc.tcl $good_liberty $bad {*}$change} message]} {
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
    set status [catch {exec tclsh scripts/check_model_accuracy.tcl $work_dir/$name ss:$bad 2>@1} output]
    if {!$status} {
        puts "FAIL $name: the check passed"
        incr failures
    } elseif {![regexp -line $expected $output]} {
        puts "FAIL $name: the check failed without '$expected':\n$output"
        incr failures
    } else {
        puts "$name: fails as it should: [lindex [regexp -inline -line $expected $output] 0]"
    }
}
if {$failures} {
    puts "test_check_model_accuracy: FAIL ($failures cases)"
    exit 1
}
puts "test_check_model_accuracy: PASS"
