# flow/outline.tcl sizes the die from the netlist until the RTL freezes. The
# frozen outline then goes here as DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = $(DDP_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL     = $(DDP_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL       = $(DDP_ROOT)/flow/tapcell.tcl
export PDN_TCL           = $(DDP_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
