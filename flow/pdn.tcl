source flow/settings.tcl
set_thread_count $thread_count
read_db $flow_dir/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, M5 straps, and an M8 and M9 mesh that carries the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset \
    -extend_to_boundary
# "fit": as many M9 pairs as the base part, the first where it stands and the last as far from the
# east edge as the base part's, at the pitch that the die width read off the floorplan gives
if {$m9_pitch eq "fit"} {
    set die_dx [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set m9_pitch [expr {round(1000 * ($die_dx - $m9_offset - $m9_width - $m9_spacing - $m9_base_east_gap) \
        / ($m9_base_pairs - 1)) / 1000.0}]
    puts [format "M9 pitch %.3f um for a die %.3f um wide" $m9_pitch $die_dx]
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the default via arrays break the cut spacing of V6 and V8
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps across their M4 supply pins, tied up to the M8 straps
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing \
    -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen

# pdngen also pins the rails where they meet the side edges; abutted rails join without pins,
# so each supply pin is made again from its M8 and M9 shapes alone
foreach net_name {VDD VSS} {
    foreach bterm [[[ord::get_db_block] findNet $net_name] getBTerms] {
        set kept {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in $supply_pin_layers} {
                    lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach shape $kept {
            odb::dbBox_create $bpin {*}$shape
        }
        $bpin setPlacementStatus FIRM
    }
}

write_db $flow_dir/3_pdn.odb
