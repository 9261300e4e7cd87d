set good_lef $::env(PIN_LEF)
set good_db $::env(PIN_DB)
set bad_dir $::env(PIN_BAD_DIR)
file mkdir $bad_dir
read_db $good_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set moved east_ring_valid
set dropped east_total_valid

# text of one PIN block of the LEF, and the text around it
proc pin_block {text name} {
    set start [string first "\n  PIN $name\n" $text]
    set end [string first "\n  END $name\n" $text]
    if {$start < 0 || $end < 0} {
        error "no PIN $name in $::good_lef"
    }
    set end [expr {$end + [string length "\n  END $name"]}]
    return [list [string range $text 0 $start] [string range $text [expr {$start + 1}] $end] \
        [string range $text [expr {$end + 1}] end]]
}
proc write_file {path text} {
    set file [open $path w]
    puts -nonewline $file $text
    close $file
}
set file [open $good_lef]
set lef [read $file]
close $file

# LEF with the east pin one track north of its west partner
lassign [pin_block $lef $moved] before pin after
if {![regexp {LAYER (\S+) ;} $pin -> layer]} {
    error "no layer in PIN $moved"
}
set track [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
set lines {}
foreach line [split $pin \n] {
    if {[regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
        set line [format "%s%s %.3f %s %.3f ;" $indent $x0 [expr {$y0 + $track}] $x1 [expr {$y1 + $track}]]
    }
    lappend lines $line
}
set shifted [join $lines \n]
if {$shifted eq $pin} {
    error "no RECT moved in PIN $moved"
}
write_file $bad_dir/moved_pin.lef "$before$shifted$after"

# LEF without one east pin
lassign [pin_block $lef $dropped] before pin after
write_file $bad_dir/missing_pin.lef "$before[string trimleft $after \n]"

# LEF with a pin that the database lacks
lassign [pin_block $lef scan_en] before pin after
write_file $bad_dir/extra_pin.lef "$before$pin\n[string map {scan_en scan_spare} $pin]$after"

# database with the east pin one track north, against the good LEF
set bterm [$block findBTerm $moved]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set step [[$box getTechLayer] getPitch]
set shape [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$shape
$bpin setPlacementStatus FIRM
write_db $bad_dir/moved_pin.odb

# each case must fail with the expected messages
set cases [list \
    moved_lef_pin [list check $good_db $bad_dir/moved_pin.lef [list "west_ring_valid and east_ring_valid differ on the LEF"]] \
    missing_lef_pin [list check $good_db $bad_dir/missing_pin.lef [list "port $dropped is missing from the LEF"]] \
    extra_lef_pin [list check $good_db $bad_dir/extra_pin.lef [list "the LEF has a pin scan_spare that is no port"]] \
    missing_lef [list check $good_db $bad_dir/absent.lef [list "PIN_LEF '.*' is not a file"]] \
    moved_database_pin [list check $bad_dir/moved_pin.odb $good_lef [list "$moved is M. .* in the LEF, M. .* in the database"]] \
    moved_database_pin_order [list order $bad_dir/moved_pin.odb "" [list "$moved differs from west_ring_valid in along"]]]

# the PORT part of a PIN block
proc port_text {pin} {
    if {![regexp {\n    PORT\n.*?\n    END\n} $pin port]} {
        error "no PORT in '[lindex [split $pin \n] 0]'"
    }
    return $port
}

# against a reference LEF: a copy of the LEF with one pin moved and one resized, or in the order
# mode two pairs of west and east pins that trade places and one pin of the other direction, and
# in either mode one pin on another layer and one missing
set match [expr {[info exists ::env(PIN_REFERENCE_MATCH)] ? $::env(PIN_REFERENCE_MATCH) : "shape"}]
if {[info exists ::env(PIN_REFERENCE_LEF)]} {
    set changed $lef
    if {$match eq "order"} {
        foreach side {west east} {
            set first ${side}_overlap_path0\[0\]
            set second ${side}_overlap_path0\[2\]
            set first_port [port_text [lindex [pin_block $changed $first] 1]]
            set second_port [port_text [lindex [pin_block $changed $second] 1]]
            lassign [pin_block $changed $first] before pin after
            set changed "$before[string map [list $first_port $second_port] $pin]$after"
            lassign [pin_block $changed $second] before pin after
            set changed "$before[string map [list $second_port $first_port] $pin]$after"
        }
        lassign [pin_block $changed scan_en] before pin after
        set changed "$before[string map {"DIRECTION INPUT ;" "DIRECTION OUTPUT ;"} $pin]$after"
        set expected [list \
            "pin order: 2 of the \\d+ pins on the west edge are out of the reference's order, first at position \\d+ holds west_overlap_path0\\\[2\\\]" \
            "pin order: 2 of the \\d+ pins on the east edge are out of the reference's order" \
            "pin order: scan_en is OUTPUT SIGNAL in the LEF, INPUT SIGNAL in the reference LEF"]
    } else {
        set resized west_ring_valid
        lassign [pin_block $changed $moved] before pin after
        set changed "$before$shifted$after"
        lassign [pin_block $changed $resized] before pin after
        if {![regexp {(RECT\s+\S+ \S+ )(\S+)( \S+ ;)} $pin -> head x1 tail]} {
            error "no RECT in PIN $resized"
        }
        set wider [regsub {RECT\s+\S+ \S+ \S+ \S+ ;} $pin [format "%s%.3f%s" $head [expr {$x1 + 0.1}] $tail]]
        set changed "$before$wider$after"
        set expected [list \
            "$moved differs from the reference LEF: offset \\(\[0-9. \]+\\) against" \
            "$resized differs from the reference LEF: size \[0-9.\]+ x \[0-9.\]+ against"]
    }
    set relayered {east_sign[0]}
    lassign [pin_block $changed $relayered] before pin after
    if {![regexp {LAYER (\S+) ;} $pin -> layer]} {
        error "no layer in PIN $relayered"
    }
    set other_layer [expr {$layer eq "M5" ? "M3" : "M5"}]
    set changed "$before[string map [list "LAYER $layer ;" "LAYER $other_layer ;"] $pin]$after"
    lassign [pin_block $changed $dropped] before pin after
    write_file $bad_dir/reference_mismatch.lef "$before[string trimleft $after \n]"
    if {$match eq "order"} {
        lappend expected "pin order: east_sign\\\[0\\\] is on $other_layer in the LEF, on $layer in the reference LEF"
    } else {
        lappend expected "east_sign\\\[0\\\] differs from the reference LEF: layer $other_layer against $layer"
    }
    lappend expected "$dropped of the reference LEF is missing from the LEF"
    lappend cases reference_mismatch [list check $good_db $bad_dir/reference_mismatch.lef $expected]
}

set failures 0
dict for {case entry} $cases {
    lassign $entry kind database lef patterns
    set ::env(PIN_DB) $database
    set ::env(PIN_LEF) $lef
    set ::env(PIN_ORDER) $bad_dir/pin_order.rst
    set script [dict get {check scripts/check_pin_match.tcl order scripts/write_pin_order.tcl} $kind]
    set status [catch {exec openroad -no_init -threads 4 -exit $script 2>@1} output]
    set missing [lmap expected $patterns {
        if {[regexp $expected $output]} continue
        set expected
    }]
    if {$status && ![llength $missing]} {
        puts "$case: fails as it must"
    } else {
        puts "$case: did not fail with '[join $missing {', '}]'"
        puts $output
        incr failures
    }
}
puts "[expr {[dict size $cases] - $failures}] passed, $failures failed"
if {$failures} {
    exit 1
}
