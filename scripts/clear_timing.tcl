# Setup through the asynchronous clears of the clk domain at one corner. The
# sign-off timer times the release of a clear (recovery and removal) but not
# its assertion, which leaves the core reset synchronizer just after an edge
# and must settle before the next one wherever it is seen outside the reset:
# at the output ports within their budgets and at the aclk flops, which keep
# running through a core reset. A clk flop behind a cleared one is held in
# reset itself or holds data that no valid bit qualifies, so it is left out.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc sdc/ddp.sdc
set_propagated_clock [all_clocks]

# CLEAR ARCS
set sta_preset_clear_arcs_enabled 1

set source [get_cells -hierarchical u_core_reset*second_stage*]
if {[llength $source] != 1} {
  puts "clear timing: [llength $source] cells match the core reset synchronizer's last stage"
  exit 1
}
set clears [get_pins -hierarchical */RESET_B]
if {[llength $clears] == 0} {
  puts "clear timing: no clear pins"
  exit 1
}

# PATHS THROUGH A CLEAR
# scan_out follows the last flop of its chain and carries nothing in
# functional mode, so it is left out.
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend outputs $port
  }
}
set endpoints [concat $outputs [all_registers -clock aclk -data_pins]]
set paths [find_timing_paths -from $source -through $clears -to $endpoints -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set count 0
set failed 0
set worst_pin ""
set worst_slack 0.0
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  set slack [expr {[$path slack] * 1e9}]
  incr count
  if {$worst_pin eq ""} {
    set worst_pin $endpoint
    set worst_slack $slack
  }
  if {$slack < 0.0} {
    incr failed
    puts [format "violated %8.3f ns  %s" $slack $endpoint]
  }
}
if {$count == 0} {
  puts "clear timing: no port or aclk flop lies behind a clear"
  exit 1
}
report_checks -from $source -through $clears -to [concat [get_pins -quiet $worst_pin] [get_ports -quiet $worst_pin]] -path_delay max \
  -format full_clock_expanded -fields {fanout cap slew}
puts [format "clear timing: %d endpoints behind a clear, worst slack %.3f ns at %s, %d violated" \
  $count $worst_slack $worst_pin $failed]
if {$failed > 0} {
  exit 1
}
