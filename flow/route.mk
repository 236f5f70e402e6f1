export PRE_GLOBAL_ROUTE_TCL  = $(DDP_ROOT)/flow/global_route.tcl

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
