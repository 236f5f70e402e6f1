# The target stands above the fill that the bands reach during placement, or
# the placer spills the excess over the feature row (run place-7). At 0.55 the
# labeler spread further, global routing kept about the same overflow and
# setup after the tree fell from -1.09 to -2.05 ns (runs band-3 and band-4).
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = $(DDP_ROOT)/flow/place.tcl
# The Nesterov step is bounded at 1.02 (default 1.05). With the default the
# placer diverges at an overflow of about 0.19, with or without its timing
# repairs, and falls back to an earlier iteration that leaves the labeler's
# per-label block in band A over u_feat_bbox (runs place-12 and route-10).
# The timing-driven repairs then run at overflows of 0.64 and 0.40, before
# the labeler settles.
export MAX_PLACE_STEP_COEF    = 1.02
export GLOBAL_PLACEMENT_ARGS  = -timing_driven_net_reweight_overflow {64 40}
