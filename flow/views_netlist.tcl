source flow/settings.tcl
set database $::env(VIEWS_DB)
set netlist $::env(VIEWS_NETLIST)
set spef_files $::env(VIEWS_SPEF_FILES)
read_db $database
set block [ord::get_db_block]

# netlist without the cells that have no signal pin (fill, taps)
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
    }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $netlist

# the technology LEF gives the cuts no resistance; the platform's RC settings give it in kohm
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} {
    error "no via resistance found in $platform_dir/setRC.tcl"
}

# The kit has one set of extraction rules, with no corners, so the SS, TT and FF files are the
# same extraction written three times.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set first [lindex $spef_files 0]
write_spef $first
foreach spef [lrange $spef_files 1 end] {
    file copy -force $first $spef
}
