# Rows end 30 um from every SRAM, which makes the halos hard keep-outs.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 30 -halo_width_y 30
