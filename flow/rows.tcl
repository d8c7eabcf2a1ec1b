# no rows within the 20 um macro halos
cut_rows -halo_width_x 20 -halo_width_y 20
