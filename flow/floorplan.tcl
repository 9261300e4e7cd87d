source flow/settings.tcl
set_thread_count $thread_count
read_libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $synth_dir/$design.v
link_design $design
set block [ord::get_db_block]

# outline: the height is twice the width, which is the array pitch; the rows reach the side
# edges for abutment and stop one row short of the south and north edges, which keeps the
# outer rails inside the die
set die_height [expr {2 * $die_width}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# macro row above the south input registers
proc micron {value} {
    return [ord::microns_to_dbu $value]
}
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort [dict keys $found]] {dict get $found $name}]
}
proc place_macro_at {inst x orient} {
    $inst setOrient $orient
    $inst setLocation [micron $x] [micron $::macro_row_y]
    $inst setPlacementStatus FIRM
}

# capture RAMs flush with the side edges, aligner RAMs either side of the centre;
# the pin edge is the left side in R0, so the western macros are mirrored to face the centre
lassign [instances_of fakeram7_256x32] capture_west capture_east
lassign [instances_of fakeregfile_64x64] align_west align_east
set capture_width [expr {[[$capture_west getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
set align_width [expr {[[$align_west getMaster] getWidth] / double([$block getDbUnitsPerMicron])}]
place_macro_at $capture_west 0 MY
place_macro_at $capture_east [expr {$die_width - $capture_width}] R0
place_macro_at $align_west [expr {($die_width - $centre_channel) / 2 - $align_width}] MY
place_macro_at $align_east [expr {($die_width + $centre_channel) / 2}] R0

# rows around the macros and tap cells, as the platform places them
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# pins, found by name pattern and ordered by bus index
proc ports_matching {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
proc place_port {name layer x y} {
    if {$layer in {M4 M6}} {
        set size [list 0.24 [expr {$layer eq "M4" ? 0.024 : 0.032}]]
    } else {
        set size [list [expr {$layer eq "M5" ? 0.024 : 0.032}] 0.24]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# west and east bands above the macros: overlap low, ring between, sign, gradient and total high;
# every east pin takes the offset and layer of its west partner
set side_groups {
    {west_overlap_path0* west_overlap_path1* west_overlap_valid*}
    {west_ring_*}
    {west_sign*}
    {west_gradient_*}
    {west_total_*}
}
set y $side_pin_start
foreach group $side_groups {
    set index 0
    foreach west [ports_matching $group] {
        set layer [expr {$index % 2 ? "M6" : "M4"}]
        regsub {^west_} $west east_ east
        place_port $west $layer 0 $y
        place_port $east $layer $die_width $y
        set y [expr {$y + $side_pin_pitch}]
        incr index
    }
    set y [expr {$y + $side_group_gap}]
}

# south: clock at the southwest corner, samples under the input registers either side of
# the centre, each scan chain's ends under its own column; the scan columns and the sample buses
# interleave, so the edge is laid out on the width of the base part and scaled to the die, which
# keeps every pin's place in the order
set south_scale [expr {$die_width / $south_pin_reference_width}]
proc place_south_port {name layer x} {
    place_port $name $layer [expr {$x * $::south_scale}] 0
}
set centre [expr {$south_pin_reference_width / 2}]
place_south_port clk_core M7 0.6
set path0 [ports_matching south_path0_sample*]
set path1 [ports_matching south_path1_sample*]
set x [expr {$centre - 1.5 - [llength $path0] * $south_pin_pitch}]
foreach name $path0 {
    place_south_port $name M5 $x
    set x [expr {$x + $south_pin_pitch}]
}
place_south_port south_frame M5 $centre
set x [expr {$centre + 1.5}]
foreach name $path1 {
    place_south_port $name M5 $x
    set x [expr {$x + $south_pin_pitch}]
}
place_south_port rst_core_n M7 [expr {$centre - 0.7}]
place_south_port scan_en M7 [expr {$centre + 0.7}]
set columns [llength [ports_matching scan_in*]]
set column_width [expr {$south_pin_reference_width / $columns}]
for {set chain 0} {$chain < $columns} {incr chain} {
    place_south_port scan_in\[$chain\] M7 [expr {($chain + 0.25) * $column_width}]
    place_south_port scan_out\[$chain\] M7 [expr {($chain + 0.75) * $column_width}]
}
set centre [expr {$die_width / 2}]

# north: outputs over the output registers
set outputs [ports_matching {north_sample* north_valid}]
set x [expr {$centre - ([llength $outputs] - 1) * $north_pin_pitch / 2}]
set index 0
foreach name $outputs {
    place_port $name [expr {$index % 2 ? "M7" : "M5"}] $x $die_height
    set x [expr {$x + $north_pin_pitch}]
    incr index
}

# utilization of standard cells and macros at synthesis
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core_area [expr {$die_width * ($die_height - 2 * $row_height)}]
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu2}]]
puts $report [format "macro_area_um2 %.1f" [expr {$macro_area / $dbu2}]]
puts $report [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $dbu2 / $core_area}]]

# the width at which the same cells fill the target: width * (2 * width - 2 * row height) = area / target
set needed [expr {($cell_area + $macro_area) / $dbu2 / $utilization_target}]
set width [expr {($row_height + sqrt($row_height ** 2 + 2 * $needed)) / 2}]
puts $report [format "width_for_target_um %.3f" $width]
close $report
puts [exec cat $report_dir/2_floorplan.txt]

write_db $flow_dir/2_floorplan.odb
