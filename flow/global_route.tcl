# ROUTING RESOURCES
# met1 keeps 20% of its tracks free for pin access beside the rails, met2 and
# met3 10% and met4 5%. On the band floorplan, 15% on met2 to met4 left 516
# edges over capacity across the feature row and around the second multiplier
# (run grt-5), where vertical wires have only the gaps and met4 over the
# macros. A 30% met1 reserve pushed the labeler's short wires onto met2 and
# met3 and left 506 edges over in band B, against 124 with 20% (run band-3).
# The settings stay out of placement, which reads them as cell inflation.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
