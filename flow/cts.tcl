# The tree's fanout limit must not reach the repairs (flow/cts_prepare.tcl).
set_max_fanout 100000 [current_design]

source $::env(DDP_ROOT)/flow/clock_balance.tcl
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# TIMING REPAIR
# The port budgets follow the tree, so the SDC is read again with the tree in
# place before setup and hold are repaired at both corners.
set ::clock_tree_built 1
read_sdc $::env(DDP_ROOT)/sdc/ddp.sdc
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns

# New cells join the supply nets by the grid's connection rules.
global_connect
