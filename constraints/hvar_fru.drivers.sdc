# hvar_fru input drivers

# Drive every input, clocks included
# Keep these lines out of the files that write timing views, because a
# driver on the clock port would be counted into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
