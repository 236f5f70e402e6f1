# Outline frozen with the RTL of commit ff3eafe, as flow/outline.tcl sized it
# from that netlist (787,137 um2) at 42% starting utilization and 1.6 to 1.
export DIE_AREA          = 0 0 2491.36 1569.44
export CORE_AREA         = 10.12 19.04 2481.24 1564.00
export STARTING_UTILIZATION = 0.42
# Band A is sized from its own logic at 48%, not at the outline's 42%, so that
# band B is 204.8 um high instead of 142.7 um. Global routing overflowed with
# band B 142.7 and 183.7 um high (runs route-10 and band-2). At 204.8 um the
# placer's repairs leave band A at about 65% and band B at 72%, and 124 edges
# stay over at the line memory's pins (run band-3m1).
export BAND_A_UTILIZATION = 0.48
export PRE_FLOORPLAN_TCL = $(DDP_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL     = $(DDP_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL       = $(DDP_ROOT)/flow/tapcell.tcl
export PDN_TCL           = $(DDP_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
