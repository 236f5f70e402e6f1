# The target is 0.55, and the placer's own timing-driven repair raises it to
# about 0.64. At 0.60 it rose to 0.686, the repairs after legalization and the
# tree's stage added 8 to 13 points in the labeler's and the factor's windows,
# and detailed routing left 395 violations in windows filled to 74 to 80%
# (route-13). At 0.55 those windows hold 0.68, 0.73 and 0.67 after the tree
# against 0.76, 0.73 and 0.74, and 270 windows are over 70% against 631, for
# setup 0.41 ns worse after the tree (run band-6).
export PLACE_DENSITY          = 0.55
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
