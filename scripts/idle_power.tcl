# LIBRARIES
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach sram $srams {
  read_liberty $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

# DESIGN
if {[info exists ::env(IDLE_POWER_DATABASE)]} {
  read_db $::env(IDLE_POWER_DATABASE)
} else {
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
  foreach sram $srams {
    read_lef $kit/sky130_sram_macros/lef/$sram.lef
  }
  read_verilog $::env(IDLE_POWER_NETLIST)
  link_design ddp
}

# CONSTRAINTS
# The clock tree synthesis names its buffers clkbuf_*, and the SDC propagates
# clocks only where a tree exists.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
puts "clock tree: $::clock_tree_built"
read_sdc $::env(IDLE_POWER_SDC)

# PARASITICS
if {[info exists ::env(IDLE_POWER_DATABASE)]} {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $::env(IDLE_POWER_SPEF)
}

# WINDOWS
set out $::env(IDLE_POWER_OUT)
set scene [sta::cmd_scene]
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set instances [sta::network_leaf_instances]
set results [open $out/power.tsv w]
puts $results "window\tannotated\tunannotated\tclock_w\tsequential_w\tcombinational_w\tmacro_w\tsram_w"

foreach window {load idle} {
  set activity $::env(IDLE_POWER_[string toupper $window])
  read_saif -scope $::env(IDLE_POWER_SCOPE) $activity

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set annotated 0
  set unannotated 0
  regexp {saif\s+(\d+)} $annotation -> annotated
  regexp {unannotated\s+(\d+)} $annotation -> unannotated

  puts "== $window window"
  report_power

  set power [sta::design_power $scene]
  set sequential [lindex $power 7]
  set combinational [lindex $power 11]
  set clock [lindex $power 15]
  set macro [lindex $power 19]

  set sram 0.0
  foreach instance $macros {
    set sram [expr {$sram + [lindex [sta::instance_power $instance $scene] 3]}]
  }
  puts $results [join [list $window $annotated $unannotated $clock $sequential $combinational $macro $sram] "\t"]

  # PER INSTANCE
  set table [open $out/${window}_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance $instances {
    set cell [get_property $instance ref_name]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts $table [join [list [get_full_name $instance] $cell $internal $switching $leakage $total] "\t"]
  }
  close $table
}
close $results
