# Macro halos

# Remove the rows within 40 um of every macro, so that no cell can sit in a halo
cut_rows -halo_width_x 40 -halo_width_y 40
