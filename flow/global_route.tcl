# ROUTING RESOURCES
# met1 carries the rails and most pin access, and met4 the grid's straps, so
# the global router keeps more of those two free than the stock 0.2. The
# settings stay out of placement, which reads them as cell inflation.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.3

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
