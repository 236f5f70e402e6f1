# ROUTING THE CHANGED NETS
# The second round repairs on the first round's routed wires, so only the
# nets that it changed lose their wires and the rest keep the wires that the
# repairs were judged on. Routed afresh, the first round's repairs had met
# setup and hold on their estimates and lost both on the new wires (eco-8:
# hold -0.499 ns at ss, 926 pins over the slew limit, the worst at diodes
# added after detailed routing).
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

# Global routing takes the kept wires as obstacles and routes the nets
# without wires. On an overflow the block is routed afresh.
set overflow [global_route_overflow]
puts "global routing among the kept wires: $overflow edges over capacity"
if {$overflow > 0} {
  set rerouting afresh
  return
}
repair_antennas -iterations 5 -ratio_margin 30
puts "antennas after the repair: [check_antennas] nets over the ratio"

# Among kept wires the detailed router stalled in runs eco-2, eco-4 and
# eco-6, each with thousands of nets to route again. Should it not converge
# within 20 iterations here, the block is routed afresh.
set violations [route 20]
puts "detailed routing among the kept wires: $violations violations after [elapsed] s"
if {$violations > 0} {
  set rerouting afresh
}
