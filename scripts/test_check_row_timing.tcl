source flow/settings.tcl

# a speed grade's views: -name of its files, and -period and -skew as the check takes them
set view_name tonbridge_sbr
set options {}
set skew_required 0
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -name {set view_name $value}
        -period {lappend options $option $value}
        -skew {
            lappend options $option $value
            set skew_required $value
        }
        default {
            puts "usage: test_check_row_timing.tcl ?-name NAME? ?-period PS? ?-skew PS? VIEWS_DIR WORK_DIR"
            exit 2
        }
    }
}
lassign $argv views_dir work_dir
file mkdir $work_dir
set setup_liberty $views_dir/${view_name}_ss.lib
set hold_liberty $views_dir/${view_name}_ff.lib

# the sender of the eastbound paths with the least setup and hold slack, from a run on the good views
catch {exec tclsh scripts/check_row_timing.tcl {*}$options $work_dir/good ss:$setup_liberty:$views_dir/reference_ss.txt \
    ff:$hold_liberty:$views_dir/reference_ff.txt 2>@1} output
foreach check {setup hold} {
    if {![regexp -line "^eastbound $check at \\S+: worst slack (\\S+) ps at b/west_(\\S+) " $output -> slack bit]} {
        puts "FAIL no eastbound $check path in a run on the good views:\n$output"
        puts "test_check_row_timing: FAIL"
        exit 1
    }
    set sender($check) east_$bit
    set worst_slack($check) $slack
}

# each bad Liberty must fail the check, with the expected message
set cases [list \
    slow_output ss [list $sender(setup) late 400] {FAIL eastbound setup at ss misses by} \
    fast_output ff [list $sender(hold) early -200] {FAIL eastbound hold at ff misses by} \
    unmatched ss [list text {pin("west_ring_valid")} {pin("west_ring_valid_renamed")}] \
        {FAIL unmatched pin: east_ring_valid has no partner west_ring_valid} \
    other_cell ss [list text "cell (\"$view_cell\")" "cell (\"${view_cell}_other\")"] {FAIL row session setup_ss failed}]

# Where a skew is required, the worst eastbound setup and hold paths are each moved to half of it,
# so that the row still passes at zero skew but tolerates less than the skew on one side.
if {$skew_required > 0} {
    set half [expr {$skew_required / 2.0}]
    lappend cases \
        narrow_earlier ss [list $sender(setup) late [format %.1f [expr {$worst_slack(setup) - $half}]]] \
            "FAIL skew window: with B's clock earlier than A's the row tolerates" \
        narrow_later ff [list $sender(hold) early [format %.1f [expr {$half - $worst_slack(hold)}]]] \
            "FAIL skew window: with B's clock later than A's the row tolerates"
}
set failures 0
foreach {name corner change expected} $cases {
    set source [expr {$corner eq "ss" ? $setup_liberty : $hold_liberty}]
    set bad $work_dir/$name.lib
    if {[lindex $change 0] eq "text"} {
        lassign $change - old new
        set channel [open $source]
        set text [read $channel]
        close $channel
        if {[string first $old $text] < 0} {
            puts "FAIL $name: no '$old' in $source"
            incr failures
            continue
        }
        set channel [open $bad w]
        puts -nonewline $channel [string map [list $old $new] $text]
        close $channel
    } elseif {[catch {exec tclsh scripts/move_liberty_arc.tcl $source $bad {*}$change} message]} {
        puts "FAIL $name: no bad Liberty made: $message"
        incr failures
        continue
    } else {
        puts $message
    }
    set setup_view ss:[expr {$corner eq "ss" ? $bad : $setup_liberty}]:$views_dir/reference_ss.txt
    set hold_view ff:[expr {$corner eq "ff" ? $bad : $hold_liberty}]:$views_dir/reference_ff.txt
    set status [catch {exec tclsh scripts/check_row_timing.tcl {*}$options $work_dir/$name $setup_view $hold_view 2>@1} output]
    set found ""
    foreach line [split $output \n] {
        if {[string first $expected $line] == 0} {
            set found $line
            break
        }
    }
    if {!$status} {
        puts "FAIL $name: the check passed"
        incr failures
    } elseif {$found eq ""} {
        puts "FAIL $name: the check failed without '$expected':\n$output"
        incr failures
    } else {
        puts "$name: fails as it should: $found"
    }
}
if {$failures} {
    puts "test_check_row_timing: FAIL ($failures cases)"
    exit 1
}
puts "test_check_row_timing: PASS"
