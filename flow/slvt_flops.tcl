# Every scan flop is dont_use, so repair never gives one another Vt. The launch and capture flops
# of the setup paths left under the margin get the SLVT scan flop, whose footprint and pins are
# the LVT one's. Spare flops lie on no timed path and keep their cell.
set slvt_scan_flop [lindex [get_lib_cells */[regsub {_L$} $scan_flop _SL]] 0]
set slvt_flops {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $slvt_flop_margin \
        -group_path_count [llength [get_cells *]] -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set cell [$pin instance]
        if {[get_property $cell ref_name] eq $scan_flop} {
            dict set slvt_flops [get_full_name $cell] 1
        }
    }
}
foreach name [dict keys $slvt_flops] {
    replace_cell [get_cells $name] $slvt_scan_flop
}
puts "slvt_flops [dict size $slvt_flops] under [format %.0f $slvt_flop_margin] ps"
