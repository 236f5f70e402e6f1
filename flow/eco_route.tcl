# ROUTING AGAIN
# In the first round every signal net loses its wires, the block is routed
# globally afresh, and the detailed router follows the new guides. On an
# empty layout the global router gives the unchanged nets nearly the guides
# of the flow's own run.
# Global routing among the kept wires had to detour the nets that it routed
# again: in run eco-7 a net between two pins 197 um apart in band B went up
# through the feature row to y = 1,145 um and carried 415 fF, and setup at ss
# fell from -0.308 to -1.719 ns. The detailed router had stalled among kept
# wires in runs eco-2, eco-4 and eco-6.
proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

set changed {}
foreach net [signal_nets] {
  set name [$net getName]
  if {![info exists original_pins($name)] || [net_pins $net] ne $original_pins($name)} {
    lappend changed $net
  }
}
puts "[llength $changed] nets changed their pins"

# Global routing and its antenna diodes as in the grt round, with the 30% of
# nets of worst slack routed first. Routed afresh without that preference
# (probe of run eco-8), the inverter output u_label/_21793_/Y, which reaches
# band A through a feature-row gap, went around for 0.568 pF and setup fell to
# -1.216 ns on global-route parasitics; route-6's guide for it ran straight
# through the gap. The grt round keeps the flow's plain call.
proc global_route_overflow {} {
  tee -variable log {global_route -allow_congestion -verbose -critical_nets_percentage 30}
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
    error "eco: no resource table in the global router's output"
  }
  return $overflow
}

# DETAILED ROUTING
# The flow's settings, on the layers set for global routing above. Should the
# router still stop at a pin without an access point (DRT-1231), the nets of
# the cells around that pin lose their wires and the router runs again.
set route_args [list -verbose 1 -output_drc $stem.drc.rpt]

# The cell and every cell that comes within 2 um of it
proc neighbours {inst} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set found {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1 && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
      lappend found $other
    }
  }
  return $found
}

# The round's detailed routing ends with the flow's last iteration
# (flow/route.mk), for the same reason.
set channel [open $::env(DDP_ROOT)/flow/route.mk]
set route_mk [read $channel]
close $channel
if {![regexp -line {^export DETAILED_ROUTE_END_ITERATION = (\d+)$} $route_mk -> last_iteration]} {
  error "eco: no DETAILED_ROUTE_END_ITERATION in flow/route.mk"
}

# With ALLOW_VIOLATIONS=1 a routing that ends with violations still gives the
# round's database, as the flow's own detailed routing does, and the sign-off
# run counts what is left. The antenna rounds are then left out, because each
# of them would run every iteration again.
set allow_violations [expr {[info exists ::env(ALLOW_VIOLATIONS)] && $::env(ALLOW_VIOLATIONS) eq "1"}]

# Routes with at most the given number of iterations and returns the
# violations of the last one.
proc route {{iterations ""}} {
  global block route_args last_iteration
  if {$iterations eq ""} {
    set iterations $last_iteration
  }
  for {set attempt 0} {$attempt < 10} {incr attempt} {
    if {![catch {tee -variable log [list detailed_route -droute_end_iter $iterations {*}$route_args]} message]} {
      set counts [regexp -all -inline {DRT-0199\]\s+Number of violations = (\d+)} $log]
      if {![llength $counts]} {
        error "eco: no violation count in the detailed router's output"
      }
      return [lindex $counts end]
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "eco: detailed routing failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "eco: detailed routing failed at pin $pin, which is not in the database"
      }
      set cleared 0
      foreach neighbour [neighbours [$iterm getInst]] {
        foreach other [$neighbour getITerms] {
          set net [$other getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
          }
        }
      }
      if {!$cleared} {
        error "eco: detailed routing failed at pin $pin with no wires left around it"
      }
      puts "pin $pin without access: $cleared nets around it are routed again"
    }
  }
  error "eco: detailed routing still fails after $attempt attempts"
}

# With ECO_ROUTING=changed only the nets that the round changed are routed
# again (flow/eco_reroute.tcl).
set routing [expr {[llength $changed] > 0}]
if {$routing && $rerouting eq "changed"} {
  source $::env(DDP_ROOT)/flow/eco_reroute.tcl
}

if {$routing && $rerouting eq "afresh"} {
  puts "routing afresh: [clear_wires [signal_nets]] nets lost their wires"
  route_globally
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  step_report global_route
}
puts "global routing done after [elapsed] s"

if {$routing && $rerouting eq "afresh"} {
  set violations [route]
  puts "detailed routing done with $violations violations after [elapsed] s"
}

# ANTENNAS
for {set round 0} {$routing && $violations == 0 && $round < 3} {incr round} {
  if {![check_antennas]} {
    break
  }
  if {![repair_antennas -iterations 1 -ratio_margin 30]} {
    break
  }
  set violations [route]
}
if {$routing} {
  summary "routing: $violations violations after detailed routing"
}
if {$routing && $violations > 0 && !$allow_violations} {
  error "eco: detailed routing ends with $violations violations"
}
if {[check_antennas -report_file $stem.antenna.rpt]} {
  puts "antenna violations remain, see $stem.antenna.rpt"
}
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# FILL AND OUTPUT
# Filler cells close every gap, those beside tie cells too, as in the flow's
# own fill step.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect
write_db $eco_out
write_verilog [file rootname $eco_out].v
check_report $eco_out
puts "written $eco_out after [elapsed] s"
