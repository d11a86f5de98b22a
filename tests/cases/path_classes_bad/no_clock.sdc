# The flow's drivers and loads without a single clock, which path-classes must refuse.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]
