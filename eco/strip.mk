# Reduced outline: the base's settings, the outline that eco/strip.tcl derives
# from the base's final database, and bands sized at 48%.
include $(dir $(DESIGN_CONFIG))../flow/config.mk
include $(WORK_HOME)/results/sky130hd/ddp/strip/strip.mk

export STARTING_UTILIZATION = 0.48

# At 48% the bands come to about 0.62 with the repair buffers, so the placer's
# target rises with them and the labeler stays south of the feature row.
export PLACE_DENSITY = 0.66

# The feature row spreads over the core, with wide gaps (eco/strip_floorplan.tcl).
export FOOTPRINT_TCL = $(DDP_ROOT)/eco/strip_floorplan.tcl

# The base's chains and lockup latches stay as they are.
export SCAN_STITCHED = 1

# Five placements of the reduced outline overflowed global routing and a sixth
# missed setup by 2.3 ns before it (runs strip-1 to strip-6), so the best of
# them, strip-5 with 2,510 edges over capacity, goes on to detailed routing
# with its congestion.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(DDP_ROOT)/eco/strip_global_route.tcl
