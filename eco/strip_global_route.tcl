source $::env(DDP_ROOT)/flow/global_route.tcl

# The reduced outline's horizontal tracks bind: met1 carries 58.6% of its
# capacity as routing and a larger met1 reserve moves the load onto met3,
# which cannot hold it (run strip-15), while met4 stays near 20% used. met1
# keeps 20% of its tracks for pin access here, not the base's 30%.
set_global_routing_layer_adjustment met1 0.2
