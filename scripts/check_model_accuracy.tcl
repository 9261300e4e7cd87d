set work_dir [lindex $argv 0]
set corner_views [lrange $argv 1 end]
set tolerance 10.0
set netlist $::env(ACCURACY_NETLIST)
set spef_pattern $::env(ACCURACY_SPEF)
set session_limit 1800
file mkdir $work_dir

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# one STA session; a crash, a time-out or a missing end line is a failure
proc run_session {role corner output settings} {
    global session_limit
    file delete $output
    set log [file rootname $output].log
    set environment [list PORT_ROLE $role PORT_CORNER $corner PORT_OUT $output {*}$settings]
    set command [list env {*}[lmap {key value} $environment {format %s=%s $key $value}] \
        timeout $session_limit sta -no_init -no_splash -threads 4 -exit scripts/port_timing.tcl]
    if {[catch {exec {*}$command > $log 2>@1} message]} {
        fail "$role session at $corner failed ($message), see $log"
        return {}
    }
    return [read_timing $output]
}

# {port {check {edge slack}}} with direction under the key "direction"
proc read_timing {file} {
    if {![file exists $file]} {
        fail "no timing written to $file"
        return {}
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    if {[lindex $lines end] ne "end"} {
        fail "$file is cut short"
        return {}
    }
    set timing {}
    foreach line [lrange $lines 0 end-1] {
        set fields [split $line \t]
        lassign $fields port direction check edge slack
        if {[llength $fields] != 5 || $direction ni {input output} || $check ni {setup hold late early}
            || $edge ni {rise fall} || ($slack ne "none" && ![string is double -strict $slack])} {
            fail "$file: unparsed line '$line'"
            continue
        }
        dict set timing $port direction $direction
        dict set timing $port $check $edge $slack
    }
    if {![dict size $timing]} {
        fail "$file holds no port"
    }
    return $timing
}

foreach view $corner_views {
    lassign [split $view :] corner liberty
    if {![file exists $liberty]} {
        fail "no Liberty $liberty for corner $corner"
        continue
    }
    set spef [string map [list %CORNER% $corner] $spef_pattern]
    set design [run_session design $corner $work_dir/design_$corner.tsv [list PORT_NETLIST $netlist PORT_SPEF $spef]]
    set model [run_session model $corner $work_dir/model_$corner.tsv [list PORT_LIBERTY $liberty]]
    if {![dict size $design] || ![dict size $model]} {
        continue
    }

    # every port arc against its counterpart
    set worst {}
    set arcs 0
    dict for {port entries} $design {
        if {![dict exists $model $port]} {
            fail "$corner: port $port is missing from the model"
            continue
        }
        if {[dict get $model $port direction] ne [dict get $entries direction]} {
            fail "$corner: port $port is an [dict get $entries direction] of the design and an [dict get $model $port direction] of the model"
            continue
        }
        foreach check {setup hold late early} {
            if {![dict exists $entries $check]} {
                continue
            }
            foreach edge {rise fall} {
                set expected [dict get $entries $check $edge]
                set found [dict get $model $port $check $edge]
                set arc "$port $check $edge"
                if {$expected eq "none" && $found eq "none"} {
                    fail "$corner: $arc has no arc in the design or the model"
                } elseif {$found eq "none"} {
                    fail "$corner: $arc is missing from the model"
                } elseif {$expected eq "none"} {
                    fail "$corner: $arc of the model has no counterpart in the design"
                } else {
                    incr arcs
                    set error [expr {$found - $expected}]
                    if {![llength $worst] || abs($error) > abs([lindex $worst 0])} {
                        set worst [list $error $arc $expected $found]
                    }
                    if {abs($error) > $tolerance} {
                        fail [format "%s: %s is %+.1f ps off (slack %.1f in the design, %.1f in the model)" \
                            $corner $arc $error $expected $found]
                    }
                }
            }
        }
    }
    dict for {port entries} $model {
        if {![dict exists $design $port]} {
            fail "$corner: model port $port is not in the design"
        }
    }
    if {[llength $worst]} {
        lassign $worst error arc expected found
        puts [format "%s: %d arcs, worst %s %+.2f ps (slack %.2f in the design, %.2f in the model)" \
            $corner $arcs $arc $error $expected $found]
    }
}

if {$failures} {
    puts "check_model_accuracy: FAIL ($failures failures, limit $tolerance ps)"
    exit 1
}
puts "check_model_accuracy: PASS (every arc within $tolerance ps)"
