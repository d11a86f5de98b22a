set block_top lateen_dfe4
set instance_prefix u_dfe.          ;# the lateen_dfe instance, in front of every released name
