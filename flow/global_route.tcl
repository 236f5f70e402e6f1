# ROUTING RESOURCES
# met1 keeps 30% of its tracks free for pin access beside the rails, the other
# layers 15%. With 50, 30, 20 and 30% the router overflowed by 6,793, 2,800 of
# it over the feature SRAMs, while 15% leaves met4 three quarters free. The
# settings stay out of placement, which reads them as cell inflation.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
