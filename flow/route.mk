export PRE_GLOBAL_ROUTE_TCL  = $(DDP_ROOT)/flow/global_route.tcl

# The flow's repair on global-route parasitics ran for over 40 minutes on 703
# failing endpoints in this pass. It is left out, and the setup that it would
# mend is measured on the extracted layout instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DDP_ROOT)/flow/antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# The SRAM layouts come from the kit and join the block's GDS by name.
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)
