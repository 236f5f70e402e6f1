# The incremental global routing of flow/eco_reroute.tcl, run on an empty
# block with stand-ins for the router, the wire clearing and the detailed
# router. CASE names the router output that the stand-in prints: "changed"
# (only the changed nets routed, as in an ECO round) or "all" (every net routed
# again, as the first light round on route-7 did). The script must pass on the
# first and stop with an error on the second. In "violations" and "allowed"
# the detailed router leaves 12 violations, which stop the round unless
# ALLOW_VIOLATIONS is set, as in "allowed".
foreach name {CASE DDP_ROOT PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "reroute_guard: $name is not set"
  }
}
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech]]
set block [odb::dbBlock_create $chip guard]

array set original_master {}
array set original_place {}
set changed {}
for {set i 0} {$i < 795} {incr i} {
  lappend changed net$i
}
set allow_overflow 0
set allow_violations 0
set left 0
proc summary {text} { puts $text }
proc signal_nets {} { return {} }
proc clear_wires {nets} { return [llength $nets] }
proc elapsed {} { return 0 }
proc route {{iterations ""}} { return $::left }

set table {
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
met1           1774925         10772            0.61%             0 /  0 /  0
---------------------------------------------------------------------------------------
Total          3639052         19098            0.52%             0 /  0 /  0
}
switch $::env(CASE) {
  changed { set routed 737 }
  all { set routed 123565 }
  violations { set routed 737; set left 12 }
  allowed { set routed 737; set left 12; set allow_violations 1 }
  default { error "reroute_guard: CASE is $::env(CASE), not changed, all, violations or allowed" }
}
rename global_route {}
proc global_route {args} {
  global table routed
  utl::report "\[INFO GRT-0009\] rerouting $routed nets."
  utl::report $table
  utl::report "\[INFO GRT-0014\] Routed nets: $routed"
}
source $::env(DDP_ROOT)/flow/eco_reroute.tcl
puts "reroute_guard: $::env(CASE) passed"
