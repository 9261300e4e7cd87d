# metal revision 1: bit 0 of the revision field moves from its tie-low cell to its tie-high cell,
# which stands beside it in the base layers
eco_move_driver [eco_cell *u_revision.bit_cell*0*.u_low] L [eco_cell *u_revision.bit_cell*0*.u_high] H
