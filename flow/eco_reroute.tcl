# ROUTING THE CHANGED NETS
# The round repairs on the routed wires of its input, so only the nets that it
# changed lose their wires and the rest keep the wires that the repairs were
# judged on. Routed afresh, the repairs of runs eco-8 and eco-9 had met setup
# and hold on their estimates and lost both on the new wires (eco-9: hold
# -0.604 ns at ss, 940 pins over the slew limit, against -0.172 ns and 637 pins
# on its input).
#
# The global router started incrementally before the first edit (flow/eco.tcl)
# and now routes only the nets that the edits changed. The detailed router
# keeps the wires that are left. Global routing among kept wires taken as
# obstacles had overflowed by 3,821 edges on 6,955 cleared nets (run
# reroute-1), and the detailed router had stalled among kept wires in runs
# eco-2, eco-4 and eco-6 with thousands of nets to route again; a round that
# routes only what it changed has to change few nets.
proc nets_over {boxes layers} {
  set bin [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  array set bins {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        lappend bins($i,$j) $box
      }
    }
  }
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set found {}
  foreach net [signal_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set itr [odb::dbWirePathItr]
    $itr begin $wire
    set hit 0
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $shape]} {
        if {[[$shape cget -layer] getName] ni $layers} {
          continue
        }
        set rect [$shape cget -shape]
        for {set i [expr {[$rect xMin] / $bin}]} {!$hit && $i <= [$rect xMax] / $bin} {incr i} {
          for {set j [expr {[$rect yMin] / $bin}]} {!$hit && $j <= [$rect yMax] / $bin} {incr j} {
            if {![info exists bins($i,$j)]} {
              continue
            }
            foreach box $bins($i,$j) {
              lassign $box x0 y0 x1 y1
              if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

puts "routing the changed nets: [clear_wires $changed] nets lost their wires"

# Kept wires on the lowest layers within 0.5 um of a new, resized or moved
# cell would take the access to its pins.
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists original_master($name)] && $original_master($name) eq [[$inst getMaster] getName]
      && $original_place($name) eq [list [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set crossing [nets_over $boxes {li1 mcon met1 via}]
puts "kept wires over the [llength $boxes] new, resized or moved cells: [clear_wires $crossing] nets lost their wires"

# New guides for the changed nets. The nets that lost their wires only for
# the access to a new cell keep their guides. With ALLOW_OVERFLOW=1 an
# overflow goes on to the detailed router, as in the flow's own routing.
set end_options {-end_incremental -verbose}
if {$allow_overflow} {
  lappend end_options -allow_congestion
}
tee -variable log [list global_route {*}$end_options]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
  error "eco: no resource table in the incremental global routing's output"
}
if {$overflow > 0 && !$allow_overflow} {
  error "eco: incremental global routing of the changed nets overflows on $overflow edges"
}
summary "routing: incremental global routing of the changed nets leaves $overflow edges over capacity"
# Only the changed nets may get new guides. More would mean that the router
# routed the kept nets again as well, on a grid that knew nothing of them.
if {![regexp {GRT-0014\] Routed nets: (\d+)} $log -> rerouted]} {
  set rerouted 0
  if {![regexp {GRT-0009\] rerouting (\d+) nets} $log -> rerouted]} {
    error "eco: no count of routed nets in the incremental global routing's output"
  }
}
if {$rerouted > [llength $changed]} {
  error "eco: incremental global routing routed $rerouted nets, more than the [llength $changed] that changed"
}
puts "incremental global routing: $rerouted of [llength $changed] changed nets routed"
puts "incremental global routing done after [elapsed] s"

# Detailed routing among the kept wires. A round that does not converge here
# fails unless ALLOW_VIOLATIONS=1; routing afresh would give up the wires that
# the repairs were judged on.
set violations [route]
puts "detailed routing among the kept wires: $violations violations after [elapsed] s"
if {$violations > 0 && !$allow_violations} {
  error "eco: detailed routing among the kept wires ends with $violations violations"
}
