# metal revision 2: the sticky saturation flag STATUS[6], built from spare cells on the routed
# layout of metal revision 1
#
# The flag's sources are nets that revision 1 already has. Synthesis named most of them after
# nothing, so each is found by the cell that drives it, and the comment gives its function, which
# the equivalence check of this revision confirms.

proc existing_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "patch: no cell $name"
    }
    return $inst
}
proc driven_net {cell pin} {
    set net [[existing_cell $cell] findITerm $pin]
    if {[$net getNet] eq "NULL"} {
        error "patch: $cell/$pin drives no net"
    }
    return [$net getNet]
}
proc spare {group kind} {
    existing_cell spare_${group}_$kind
}
proc gate {cell output inputs} {
    foreach {pin net} $inputs {
        eco_connect $cell $pin $net
    }
    set net [eco_new_net [lindex $output 1]]
    eco_connect $cell [lindex $output 0] $net
    return $net
}

# revision field: bit 0 back on its tie-low cell, bit 1 on its tie-high cell
eco_move_driver [eco_cell *u_revision.bit_cell*0*.u_high] H [eco_cell *u_revision.bit_cell*0*.u_low] L
eco_move_driver [eco_cell *u_revision.bit_cell*1*.u_low] L [eco_cell *u_revision.bit_cell*1*.u_high] H

# range decisions of the recombiner, one pair a sample: not above the range, below the range
set not_above {}
set below {}
foreach {above_cell below_cell} {_65683_ _65679_ _65736_ _65733_ _65785_ _65782_ _65834_ _65831_} {
    lappend not_above [driven_net $above_cell Y]
    lappend below [driven_net $below_cell Y]
}

# samples 0 and 1 in range, beside their decisions at the north edge
set above_01 [gate [spare g48 nand2_0] {Y saturation_above_01} [list A [lindex $not_above 0] B [lindex $not_above 1]]]
set not_below_01 [gate [spare g48 nor2_0] {Y saturation_not_below_01} [list A [lindex $below 0] B [lindex $below 1]]]
set below_01 [gate [spare g48 inv_0] {Y saturation_below_01} [list A $not_below_01]]
set in_range_01 [gate [spare g48 nor2_1] {Y saturation_in_range_01} [list A $above_01 B $below_01]]

# samples 2 and 3 in range
set above_23 [gate [spare g51 nand2_0] {Y saturation_above_23} [list A [lindex $not_above 2] B [lindex $not_above 3]]]
set not_below_23 [gate [spare g51 nor2_0] {Y saturation_not_below_23} [list A [lindex $below 2] B [lindex $below 3]]]
set below_23 [gate [spare g51 inv_0] {Y saturation_below_23} [list A $not_below_23]]
set in_range_23 [gate [spare g51 nor2_1] {Y saturation_in_range_23} [list A $above_23 B $below_23]]

# band_valid, buffered beside its register so that the long wire stays off its own net
set band_invalid [driven_net {u_recombiner.band_valid$_SDFF_PN0_} QN]
set band_invalid [gate [spare g32 buf_0] {Y saturation_band_invalid} [list A $band_invalid]]

# no valid word that saturation forced; the flag's register stands between the two pairs, since
# the range decisions come late in the cycle
set not_clipped [gate [spare g49 mux_0] {Y saturation_not_clipped} \
    [list A1 $in_range_01 A2 $in_range_23 B1 $band_invalid B2 $band_invalid]]

# pending broadcast to STATUS: pending_index = 0x24
set pending_bit_2 [driven_net _62847_ Y]
set pending_bit_3 [driven_net _63354_ Y]
set pending_bit_5 [driven_net _62850_ Y]
set pending_bits_1_0 [driven_net _62849_ Y]
set pending_not_bit_4 [driven_net {u_config_ring.pending_index\[4\]$_DFFE_PP_} QN]
set pending_a [gate [spare g23 nand2_0] {Y status_pending_index_a} [list A $pending_bit_2 B $pending_not_bit_4]]
set pending_b [gate [spare g23 nor2_0] {Y status_pending_index_b} [list A $pending_bits_1_0 B $pending_bit_3]]
set pending_c [gate [spare g23 nand2_1] {Y status_pending_index_c} [list A $pending_bit_5 B $pending_b]]
set pending_status [gate [spare g23 nor2_1] {Y status_pending_index} [list A $pending_a B $pending_c]]

# addressed write to STATUS: write_index = 0x24
set write_index_low [driven_net _62798_ Y]
set write_index_a [gate [spare g19 nor2_0] {Y status_write_index_a} \
    [list A [driven_net {u_config_ring.write_a_index\[5\]$_DFFE_PP_} QN] B [driven_net {u_config_ring.write_a_index\[2\]$_DFFE_PP_} QN]]]
set write_index_b [gate [spare g19 nand2_0] {Y status_write_index_b} [list A $write_index_a B $write_index_low]]
set write_index_c [gate [spare g19 nand2_1] {Y status_write_index_c} \
    [list A [driven_net {u_config_ring.write_a_index\[4\]$_DFFE_PP_} QN] B [driven_net {u_config_ring.write_a_index\[3\]$_DFFE_PP_} QN]]]
set write_index_status [gate [spare g19 nor2_1] {Y status_write_index} [list A $write_index_b B $write_index_c]]

# data flit of a write packet that this instance performs, on an address that allows it
set data_flit [driven_net _60135_ Y]
set targeted [driven_net _59683_ Y]
set broadcast_pending [driven_net _62459_ Y]
set opcode_0 [driven_net _59684_ Y]
set opcode_1 [driven_net _62456_ Y]
set write_b_valid [driven_net _62472_ Y]
set data_flit_n [gate [spare g29 nand2_1] {Y status_data_flit_n} [list A $data_flit B $targeted]]
set write_flit [gate [spare g29 nor2_0] {Y status_write_flit} [list A $data_flit_n B $broadcast_pending]]
set write_packet [gate [spare g29 nor2_1] {Y status_write_packet} [list A $opcode_0 B $opcode_1]]
set write_allowed [driven_net _66520_ Y]
set not_allowed_write [gate [spare g29 oai22_0] {Y status_not_allowed_write} \
    [list A1 $write_packet A2 $write_packet B1 $write_allowed B2 $write_allowed]]
set addressed_n [gate [spare g24 nand2_0] {Y status_write_addressed_n} [list A $write_index_status B $write_flit]]

# flag register: set wins over a write to STATUS, reset clears it; the ring's signals reach it
# and its output returns through buffers, to keep the long wires off their own nets
set flag [spare g49 flop_0]
set flag_n [eco_new_net saturated_n]
eco_connect $flag QN $flag_n
set flag_n_south [gate [spare g49 buf_0] {Y saturated_n_south} [list A $flag_n]]
set hold_broadcast [gate [spare g29 aoi21_0] {Y saturation_hold_broadcast} [list A1 $write_b_valid A2 $pending_status B $flag_n_south]]
set hold_n [gate [spare g29 oai21_0] {Y saturation_hold_n} [list A1 $addressed_n A2 $not_allowed_write B $hold_broadcast]]
set hold_n [gate [spare g29 buf_0] {Y saturation_hold_n_north} [list A $hold_n]]
set reset [gate [spare g24 buf_0] {Y saturation_reset} [list A [driven_net {u_config_ring.reset_n$_DFF_P_} QN]]]
set next [gate [spare g49 aoi21_0] {Y saturation_next} [list A1 $not_clipped A2 $hold_n B $reset]]
eco_connect $flag D $next

# STATUS becomes writable: write_allowed also loads 1 from an address flit of STATUS
set selected_n [gate [spare g24 nand2_1] {Y status_selected_n} [list A [driven_net _59696_ Y] B [driven_net _59674_ Y]]]
set allowed_next [driven_net _66524_ Y]
set allowed_base [eco_new_net write_allowed_next_base]
eco_connect [existing_cell _66524_] Y $allowed_base
set allowed_base_n [gate [spare g24 inv_0] {Y write_allowed_next_base_n} [list A $allowed_base]]
eco_connect [spare g24 oai21_0] A1 $selected_n
eco_connect [spare g24 oai21_0] A2 [driven_net _60132_ Y]
eco_connect [spare g24 oai21_0] B $allowed_base_n
eco_connect [spare g24 oai21_0] Y $allowed_next

# read data bit 6 of STATUS: the old value, or the flag when STATUS is read
set read_targeted_n [gate [spare g29 nand2_0] {Y status_read_targeted_n} [list A [driven_net _59681_ Y] B [driven_net _59685_ Y]]]
set status_read [gate [spare g24 nor2_0] {Y status_read} [list A $selected_n B $read_targeted_n]]
set readable [gate [spare g24 nor2_1] {Y saturation_readable} [list A [driven_net _59607_ Y] B $flag_n_south]]
set read_data [driven_net _59887_ Y]
set read_data_base [eco_new_net read_data_next_6_base]
eco_connect [existing_cell _59887_] Y $read_data_base
eco_connect [spare g24 mux_0] A1 $status_read
eco_connect [spare g24 mux_0] A2 $readable
eco_connect [spare g24 mux_0] B1 $read_data_base
eco_connect [spare g24 mux_0] B2 $read_data_base
eco_connect [spare g24 mux_0] Y $read_data

# scan: the flag joins the chain ahead of its neighbour in the FIR, and takes that register's
# enable leaf
set neighbour [existing_cell {u_matrix_fir.output_position\[1\].tap\[6\].held_uu\[7\]$_DFF_P_}]
set chain_in [[$neighbour findITerm SI] getNet]
eco_connect $flag SI $chain_in
eco_connect $neighbour SI $flag_n
eco_connect $flag SE [[$neighbour findITerm SE] getNet]
