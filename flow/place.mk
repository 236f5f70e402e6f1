# The target must stand above the density at which each band holds its own
# logic once the placer's repair buffers are in. Below that the placer spills
# the excess over the feature row, the labeler into band A and scoring into the
# east bay, and it ends short of spreading (run place-7). With the labeler of
# fdb5637 band B comes to about 0.65, and band A to about 0.55 (run route-9).
export PLACE_DENSITY          = 0.66
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DDP_ROOT)/flow/place.tcl
