foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc sdc/ddp.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# SETUP AT THE SLOW CORNER
# Clocks are ideal before the tree is built.
set mode $::env(SIGNOFF_MODE)
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set failing [sta::endpoint_violation_count max]
puts [format "SUMMARY mode %s corner ss WNS %.3f ns TNS %.3f ns failing endpoints %d" \
  $mode [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $failing]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators

# SRAM ADDRESS AND MASK PINS
set worst 0.0
set worst_pin {}
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {![string match "*sram_pin_net_*" [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set name [$iterm getName /]
      set slew [get_property [get_pins $name] slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
  }
}
puts [format "SRAM pins: %d buffered address and mask pins, worst slew %.3f ns at %s" $count $worst $worst_pin]
