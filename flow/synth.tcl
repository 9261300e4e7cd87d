yosys -import
source flow/settings.tcl

# kit cells and macros as black boxes
foreach lib $synth_libs {
    read_liberty -lib -overwrite $lib
}

# the base layers carry metal revision 0, which a metal ECO changes; the ECO stage synthesises
# the revision that the RTL states, in a folder of its own, for equivalence with its layout
if {[info exists ::env(ECO_SYNTH_DIR)]} {
    set synth_dir $::env(ECO_SYNTH_DIR)
    set report_dir $synth_dir
    set revision_args {}
} else {
    set revision_args [list -G METAL_REVISION=$base_metal_revision]
}
read_slang -D SYNTHESIS {*}$revision_args --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# coarse
synth -top $design -flatten -booth -run :fine

# fine, without the adder map or the generic abc
synth -top $design -noabc -run fine:check
opt -purge

# flops keep their names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty [lindex [cell_libs L SS SEQ] 0] {*}$dont_use_args {*}$synth_flop_dont_use
opt
setundef -zero

# combinational mapping for delay at the clock period
set constraints [open $synth_dir/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load"
close $constraints
set liberty_args {}
foreach lib [cell_libs L SS] {
    lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $synth_dir/abc.constr -D $synth_period \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cells 0 1] -locell {*}[lrange $tie_cells 2 3]
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $report_dir/1_synth_check.txt check -assert -mapped
foreach lib $macro_libs {
    lappend liberty_args -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$liberty_args
tee -q -o $synth_dir/stat.json stat -json {*}$liberty_args
set json [open $synth_dir/stat.json]
set stat [read $json]
close $json
regexp {"num_cells":\s*([0-9]+)} $stat -> cells
regexp {"area":\s*([0-9.eE+-]+)} $stat -> area
set by_type [regexp -all -inline {"([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fake[a-z0-9_]+)":\s*([0-9]+)} $stat]
set types {}
foreach {match type number} $by_type {
    dict set types $type $number
}
set count [open $report_dir/1_synth_cells.txt w]
puts $count "cells $cells"
puts $count "area_um2 $area"
dict for {type number} $types {
    if {[regexp {DFF|SDF|ICG|fake} $type]} {
        puts $count "$type $number"
    }
}
close $count

# every flop must be the one whose scan twin the scan stage swaps in
dict for {type number} $types {
    if {[regexp {DFF|DHL|DLL} $type] && $type ne $synth_flop} {
        error "synthesis mapped $number flops to $type"
    }
}

write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design.v
