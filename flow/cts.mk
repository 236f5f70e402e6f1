# The tree builder places each unit gate at the root of its own branch. The
# clock nets get no non-default rule, since repair after the tree can stop on
# one (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none
export PRE_CTS_TCL  = $(DDP_ROOT)/flow/padding.tcl
export POST_CTS_TCL = $(DDP_ROOT)/flow/cts.tcl

# Repair waits for the tree's own SDC in flow/cts.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.1
