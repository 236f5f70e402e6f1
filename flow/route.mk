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
# One antenna round after detailed routing: each round is a routing pass of
# 40 to 50 minutes on this block (route-4 took three, about 2 hours 10
# minutes), and the ECO round repairs what is left with its own routing of the
# changed nets.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# The SRAM layouts come from the kit and join the block's GDS by name.
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
