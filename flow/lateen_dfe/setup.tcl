set block_top lateen_dfe
set instance_prefix ""              ;# the released names stand at the top
