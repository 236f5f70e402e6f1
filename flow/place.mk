# The bands hold their own logic at 0.54 (band A) and 0.56 (band B) once the
# placer's repair buffers are in. Below that the placer spills the excess over
# the feature row, the labeler into band A and the reciprocal unit into the
# east bay (run place-7), so the target stands above both.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DDP_ROOT)/flow/place.tcl
