# Outline frozen with the RTL of commit ff3eafe, as flow/outline.tcl sized it
# from that netlist (787,137 um2) at 42% starting utilization and 1.6 to 1.
export DIE_AREA          = 0 0 2491.36 1569.44
export CORE_AREA         = 10.12 19.04 2481.24 1564.00
export STARTING_UTILIZATION = 0.42
# Band A is sized from its own logic at 52%, not at the outline's 42%, so that
# band B is 239.3 um high instead of 142.7 um. With band B 142.7, 183.7 and
# 204.8 um high, global routing left 5,297, 950 and 124 edges over (runs
# route-10, band-2 and band-3m1), the labeler filling band B to about 72%
# after the placer's repairs at 204.8 um. At 239.3 um 52 edges stay over, all
# at the line memory's pins, and setup after the tree improves from -1.09 to
# -0.41 ns (run band-5).
export BAND_A_UTILIZATION = 0.52
export PRE_FLOORPLAN_TCL = $(DDP_ROOT)/flow/outline.tcl
export FOOTPRINT_TCL     = $(DDP_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL       = $(DDP_ROOT)/flow/tapcell.tcl
export PDN_TCL           = $(DDP_ROOT)/flow/pdn.tcl

export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
