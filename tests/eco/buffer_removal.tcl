foreach name {STEP OUT DDP_ROOT PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "buffer_removal: $name is not set"
  }
}
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set odb $::env(OUT)/eco_chain.odb

# GLOBALLY ROUTED BLOCK
# The buffer middle straddles a gcell edge on the trunk from launch to far, so
# its pins lie in two gcells and the trunk's route runs on past its input.
if {$::env(STEP) eq "build"} {
  read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $cells/lef/sky130_fd_sc_hd.lef
  read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_verilog $::env(DDP_ROOT)/tests/cases/eco_chain.v
  link_design eco_chain
  initialize_floorplan -die_area {0 0 220 220} -core_area {10 10 210 210} -site unithd
  source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
  place_pins -hor_layers met3 -ver_layers met2
  set block [ord::get_db_block]
  foreach {name x y} {launch 20 10.88 middle 68.08 10.88 capture 75 10.88 far 180 10.88} {
    set inst [$block findInst $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  set_routing_layers -signal met1-met4
  global_route
  write_db $odb
  puts "buffer_removal: $odb written"
  exit 0
}

# SETUP REPAIR OF THE ECO ROUND
# A new session takes the routes from the saved guides, as the round does on
# a routed database. CASE changed is the round's own setting. CASE unguarded
# runs the same repair with buffer removal while the router still follows
# the edits, which must stop with GRT-0703.
switch $::env(CASE) {
  changed { set stage route; set rerouting changed }
  unguarded { set stage grt; set rerouting changed }
  default { error "buffer_removal: CASE is $::env(CASE), not changed or unguarded" }
}
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $odb
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal met1-met4
create_clock -name clk -period 0.6 [get_ports clk]
global_route -start_incremental
estimate_parasitics -placement
source $::env(DDP_ROOT)/flow/eco_setup_repair.tcl
global_route -end_incremental
puts "buffer_removal: $::env(CASE) passed"
