source flow/settings.tcl

# a speed grade's views: -name of its files, -library of its SS Liberty and -period of its func mode
set views_dir [lindex $argv 0]
set view_name tonbridge_sbr
set library ""
set period ""
foreach {option value} [lrange $argv 1 end] {
    switch -- $option {
        -name {set view_name $value}
        -library {set library $value}
        -period {set period $value}
        default {
            puts "usage: test_check_views.tcl VIEWS_DIR ?-name NAME? ?-library LIBRARY? ?-period PS?"
            exit 2
        }
    }
}
set work_dir $views_dir/views_bad
file mkdir $work_dir
set liberty $views_dir/${view_name}_ss.lib
set sdc_file $views_dir/$view_name.sdc

# bad views: a Liberty cut short, a Liberty with a pin renamed, Liberty files with the slew limit of
# an input or the load limit of an output left out, a Liberty whose checks on one input are single
# values, one whose late delay on one output follows the load alone, the project's own SDC, which
# sources the sign-off helper, and hand-off constraints whose SS reference register is not in the
# netlist
set channel [open $liberty]
set text [read $channel]
close $channel
set channel [open $work_dir/cut_short.lib w]
puts -nonewline $channel [string range $text 0 [expr {[string length $text] / 2}]]
close $channel
set channel [open $work_dir/renamed.lib w]
puts -nonewline $channel [string map {{pin("west_ring_valid")} {pin("west_ring_valid_renamed")}} $text]
close $channel
foreach {name pin kind} {no_transition west_ring_valid max_transition no_capacitance east_ring_valid max_capacitance} {
    set pattern [format {(pin\("%s"\) \{\n\s*direction : \w+;\n)\s*%s : [^;]+;\n} $pin $kind]
    if {![regsub $pattern $text {\1} cut]} {
        puts "FAIL no $kind on $pin in $liberty"
        puts "test_check_views: FAIL"
        exit 1
    }
    set channel [open $work_dir/$name.lib w]
    puts -nonewline $channel $cut
    close $channel
}

if {[catch {exec tclsh scripts/scalar_liberty_checks.tcl $liberty $work_dir/scalar_check.lib west_ring_valid} message]} {
    puts "FAIL no Liberty with single-valued checks made: $message"
    puts "test_check_views: FAIL"
    exit 1
}

# the first row of the table, for the clock's fastest edge, over the load alone
set start [string first {pin("east_ring_valid")} $text]
set pattern {cell_rise\(clock_(\w+)\) \{\n(\s*)index_1\("[^"]*"\);\n\s*index_2\(("[^"]*")\);\n\s*values \( \\\n\s*("[^"]*")[^;]*;}
if {$start < 0 || ![regsub -start $start $pattern $text "cell_rise(\\1) \{\n\\2index_1(\\3);\n\\2values(\\4);" cut]} {
    puts "FAIL no clock-to-output table on east_ring_valid in $liberty"
    puts "test_check_views: FAIL"
    exit 1
}
set channel [open $work_dir/load_only.lib w]
puts -nonewline $channel $cut
close $channel

set channel [open $sdc_file]
set sdc [read $channel]
close $channel
if {![regsub {(\n    SS \{[^\}]*)/CLK} $sdc {\1_missing/CLK} missing]} {
    puts "FAIL no SS reference register in $sdc_file"
    puts "test_check_views: FAIL"
    exit 1
}
set channel [open $work_dir/missing_register.sdc w]
puts -nonewline $channel $missing
close $channel

set cases [list \
    cut_short [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/cut_short.lib] {FAIL .*cut_short.lib} \
    renamed [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/renamed.lib] {FAIL LEF pin west_ring_valid is missing} \
    no_transition [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/no_transition.lib] {FAIL input west_ring_valid has no max_transition} \
    no_capacitance [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/no_capacitance.lib] {FAIL output east_ring_valid has no max_capacitance} \
    scalar_check [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/scalar_check.lib] {FAIL input west_ring_valid setup rise_constraint is scalar} \
    load_only [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/load_only.lib] {FAIL output east_ring_valid late cell_rise is a table over total_output_net_capacitance,} \
    sourcing [list CHECK_VIEW=sdc CHECK_MODE=func CHECK_FILE=constraints/tonbridge_sbr.sdc] {FAIL .*the constraints source /opt/signoff/sdc.tcl} \
    missing_register [list CHECK_VIEW=sdc CHECK_MODE=func CHECK_FILE=$work_dir/missing_register.sdc] {FAIL .*_missing/CLK' not found}]

# a grade's Liberty under the base part's library name, and its constraints at another period
set expectations {}
if {$library ne ""} {
    if {![regsub {\nlibrary \([^)]*\)} $text "\nlibrary (tonbridge_sbr)" renamed_library]} {
        puts "FAIL no library name in $liberty"
        puts "test_check_views: FAIL"
        exit 1
    }
    set channel [open $work_dir/base_library.lib w]
    puts -nonewline $channel $renamed_library
    close $channel
    lappend cases base_library [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/base_library.lib] \
        "FAIL .* names its library tonbridge_sbr, not $library"
    lappend expectations CHECK_LIBRARY=$library
}
if {$period ne ""} {
    set other [expr {$period + 88}]
    if {![regsub "\n    set period $period\n" $sdc "\n    set period $other\n" other_period]} {
        puts "FAIL $sdc_file does not set the period to $period"
        puts "test_check_views: FAIL"
        exit 1
    }
    set channel [open $work_dir/other_period.sdc w]
    puts -nonewline $channel $other_period
    close $channel
    lappend cases other_period [list CHECK_VIEW=sdc CHECK_MODE=func CHECK_FILE=$work_dir/other_period.sdc] \
        "FAIL .* gives clk_core \[0-9.\]+ ps, not $period ps"
    lappend expectations CHECK_PERIOD=$period
}

# a part with a cell name of its own: its Liberty with the design's cell name; a part with a release
# setting: its Liberty without the revision
if {$view_cell ne $design} {
    set channel [open $work_dir/design_cell.lib w]
    puts -nonewline $channel [string map [list "cell (\"$view_cell\")" "cell (\"$design\")"] $text]
    close $channel
    lappend cases design_cell [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/design_cell.lib] \
        "FAIL .* holds no cell .*/$view_cell"
}
if {[info exists view_revision] && $view_revision ne ""} {
    if {![regsub -line {^\s*revision\s*:[^;]*;\n} $text {} unstated]} {
        puts "FAIL no revision in $liberty"
        puts "test_check_views: FAIL"
        exit 1
    }
    set channel [open $work_dir/no_revision.lib w]
    puts -nonewline $channel $unstated
    close $channel
    lappend cases no_revision [list CHECK_VIEW=liberty CHECK_FILE=$work_dir/no_revision.lib] "FAIL .* states no revision"
}

set failures 0
foreach {name settings expected} $cases {
    set command [list env CHECK_CORNER=ss CHECK_LEF=$views_dir/$view_name.lef CHECK_NETLIST=$views_dir/$view_name.v \
        {*}$expectations {*}$settings sta -no_init -no_splash -threads 4 -exit scripts/check_views.tcl]
    set status [catch {exec {*}$command 2>@1} output]
    if {!$status} {
        puts "FAIL $name: the check passed"
        incr failures
    } elseif {![regexp -line $expected $output found]} {
        puts "FAIL $name: the check failed without '$expected':\n$output"
        incr failures
    } else {
        puts "$name: fails as it should: $found"
    }
}
if {![catch {exec yosys -q -p "read_liberty -lib $work_dir/cut_short.lib" 2>@1} output]} {
    puts "FAIL yosys reads a Liberty cut short"
    incr failures
} else {
    puts "cut_short: yosys fails as it should"
}
if {$failures} {
    puts "test_check_views: FAIL ($failures cases)"
    exit 1
}
puts "test_check_views: PASS"
