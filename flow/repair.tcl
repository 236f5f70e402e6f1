# Slew, load and setup repair of the placed design at the slow corner, before
# the clock tree. The placer's own repair runs while cells still move and on
# the platform's wire estimate, so long nets are repaired again here on the
# legal placement.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc sdc/ddp.sdc
# Wire estimates calibrated against global routing (flow/wire_rc.tcl), so that
# the repair sees the long nets as the router will make them.
source flow/wire_rc.tcl
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
estimate_parasitics -placement

# SLEW AND LOAD
# The flow holds test_mode by case analysis, and the resizer leaves such a net
# alone, so its tree to every reset mux and clock gate is repaired with the
# hold lifted. The margins cover what routing adds to the estimate (run
# signoff-3 found 6,414 pins over the 0.5 ns limit).
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

# SETUP
repair_timing -setup -setup_margin 0.1 -max_passes 20 -repair_tns 100
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max

# New buffers join the supply nets by the grid's connection rules.
global_connect
write_db $::env(OUT)
