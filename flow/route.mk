export PRE_GLOBAL_ROUTE_TCL  = $(DDP_ROOT)/flow/global_route.tcl
# The overflow that global routing leaves, about a hundred edges at the met4
# pins of the line memory's port-0 edge (run band-3m1), goes on to the
# detailed router, which sees the pin shapes. Its violation count judges the
# result. With congestion left the flow's stage writes its database right
# after the first routing, because its later incremental routing has no way to
# allow congestion (run route-11), and the grt round of flow/eco.tcl does the
# repairs, the routing with congestion allowed and the antenna diodes.
export GENERATE_ARTIFACTS_ON_FAILURE = 1

# The flow's repair on global-route parasitics stopped after 40 minutes with
# DRT-9419 in the incremental router (run grt-6), so it stays off. The repair
# on those parasitics is the grt stage of flow/eco.tcl, which routes the
# repaired netlist globally again in place of incremental updates.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DDP_ROOT)/flow/antenna.tcl
# Detailed routing ends with iteration 23, the 24th. On route-12 and route-13
# (repaired RTL, band-5's placement) the count fell to 396 after iteration 22
# and to 395 after iteration 23, which took 30 minutes of 2 hours 47 minutes.
# What the router leaves by then sits in three windows whose cells fill 74 to
# 80% of their area, a matter of the placement, not of more iterations.
export DETAILED_ROUTE_END_ITERATION = 23

# No antenna round right after detailed routing. The flow's round calls the
# detailed router again with the same iteration schedule, which with
# violations left runs every iteration again (about three more hours on
# route-12's database). The ECO round runs antenna rounds of its own when its
# routing ends clean (flow/eco_route.tcl). What is left otherwise, or where
# the ECO round is not run (ECO_ROUND=0), is listed by the sign-off run.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# The SRAM layouts come from the kit and join the block's GDS by name.
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
