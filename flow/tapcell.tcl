# No taps on this kit. Rows end at each macro's halo, so no cell is placed inside one, and row
# pieces shorter than the supply strap pitch are dropped.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) -row_min_width 60
