# Legalization that spreads crowded windows. Every cell in a 100 x 100 um
# window whose cells fill more than the given share of its area keeps a site
# free on either side, so the legalizer moves the surplus to emptier windows
# nearby and the remaining cells keep their pin access. The repairs after
# global placement put their area where the critical paths run, and windows
# filled to 74 to 80% left every violation of the detailed router on route-13.
# A cell that finds no room with its padding is legalized without it.
proc legalize_spread {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {25 * $dbu}]

  # CELL AREA PER 25 UM BIN
  array set area {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    lappend cells $inst $key
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[info exists area($key)]} {
      set area($key) [expr {$area($key) + $cell_area}]
    } else {
      set area($key) $cell_area
    }
  }

  # CROWDED BINS
  # A bin is crowded when any of the sixteen windows of 4 x 4 bins that hold
  # it is over the limit.
  array set window {}
  foreach key [array names area] {
    lassign [split $key ,] i j
    for {set wi [expr {$i - 3}]} {$wi <= $i} {incr wi} {
      for {set wj [expr {$j - 3}]} {$wj <= $j} {incr wj} {
        set window($wi,$wj) 1
      }
    }
  }
  array set crowded {}
  set windows_over 0
  foreach key [array names window] {
    lassign [split $key ,] wi wj
    set sum 0.0
    for {set i $wi} {$i < $wi + 4} {incr i} {
      for {set j $wj} {$j < $wj + 4} {incr j} {
        if {[info exists area($i,$j)]} {
          set sum [expr {$sum + $area($i,$j)}]
        }
      }
    }
    if {$sum / 10000.0 > $limit} {
      incr windows_over
      for {set i $wi} {$i < $wi + 4} {incr i} {
        for {set j $wj} {$j < $wj + 4} {incr j} {
          set crowded($i,$j) 1
        }
      }
    }
  }

  set padded 0
  foreach {inst key} $cells {
    if {[info exists crowded($key)]} {
      dpl::set_padding_inst $inst 1 1
      incr padded
    }
  }
  puts "spread: $windows_over windows over $limit, $padded cells padded"

  # LEGALIZATION
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set log ""
    if {![catch {tee -variable log {detailed_placement}}]} {
      return
    }
    set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $log]
    if {![llength $names]} {
      error "spread: detailed placement failed without naming a cell"
    }
    foreach {match name} $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      dpl::set_padding_inst $inst 0 0
    }
    puts "spread: [expr {[llength $names] / 2}] cells legalized without padding"
  }
  error "spread: detailed placement failed after dropping the padding of the named cells"
}
