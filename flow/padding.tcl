# Some neighbours of conb_1 break the well rule npc.2, so it keeps one site
# free on either side at every legalization from here on.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
