# Insertion delay and skew of each clock over every register, latch and SRAM
# clock pin, behind every level of clock gating, at one corner. Optional
# limits in the environment make it a check: MAX_SKEW_NS for each clock, and
# MAX_GAP_NS for the difference of the clk and aclk means.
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

proc rising_arrival {pin side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$found eq "" || [tcl::mathfunc::$side $arrival $found] == $arrival} {
      set found $arrival
    }
  }
  $paths finish
  return $found
}
# The unused read port of a 512x32 SRAM has its clock tied low in the wrapper.
proc tied_off {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sky130_fd_sc_hd__conb_* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
sta::worst_slack_cmd max

set failed 0
set means {}
puts [format "%-6s %7s %9s %9s %9s %9s" clock sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach clock {clk aclk} {
  set pins [all_registers -clock $clock -clock_pins]
  set arrivals {}
  set untimed 0
  set tied 0
  foreach pin $pins {
    set arrival [rising_arrival $pin max]
    if {$arrival eq "" && [tied_off $pin]} {
      incr tied
      continue
    }
    if {$arrival eq ""} {
      puts "no arrival at [get_full_name $pin]"
      incr untimed
      continue
    }
    lappend arrivals [expr {$arrival * 1e9}]
  }
  if {[llength $arrivals] == 0 || $untimed > 0} {
    puts "FAIL $clock: [llength $arrivals] timed clock pins, $untimed without an arrival"
    set failed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  set skew [expr {$high - $low}]
  puts [format "%-6s %7d %9.3f %9.3f %9.3f %9.3f   (%d tied clock pins left out)" $clock [llength $arrivals] $low $mean $high $skew $tied]
  if {[info exists ::env(MAX_SKEW_NS)] && $skew > $::env(MAX_SKEW_NS)} {
    puts [format "FAIL %s skew %.3f ns over %.3f ns" $clock $skew $::env(MAX_SKEW_NS)]
    set failed 1
  }
}

if {[dict size $means] == 2} {
  set gap [expr {[dict get $means clk] - [dict get $means aclk]}]
  puts [format "mean clk - mean aclk: %.3f ns" $gap]
  if {[info exists ::env(MAX_GAP_NS)] && abs($gap) > $::env(MAX_GAP_NS)} {
    puts [format "FAIL clk and aclk means differ by %.3f ns, over %.3f ns" $gap $::env(MAX_GAP_NS)]
    set failed 1
  }
}
puts [expr {$failed ? "CLOCK TREE FAIL" : "CLOCK TREE PASS"}]
exit $failed
