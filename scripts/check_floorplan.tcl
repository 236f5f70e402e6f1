read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [expr {30 * $dbu}]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

# An unmet target that stands in signoff/pending under KEY is printed as open
# instead of failing; without the row it fails.
set pending {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
proc unmet {key text} {
  if {$key in $::pending} {
    puts "OPEN ($key): $text"
  } else {
    fail $text
  }
}

# UTILIZATION
source [file join [file dirname [info script]] .. flow utilization.tcl]
set target [expr {[info exists ::env(UTILIZATION)] ? $::env(UTILIZATION) : 42.0}]
if {abs($utilization - $target) > 1.0} {
  unmet utilization [format "utilization %.2f%% is not %.0f%% +- 1" $utilization $target]
}

# MACROS
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
if {[llength $macros] != 7} {
  fail "[llength $macros] SRAMs, 7 expected"
}
set south_top [$core yMin]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    fail "[$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]
        && [$next xMin] >= [$box xMax] && [$next xMin] - [$box xMax] < 2 * $halo} {
      fail "[$inst getName] and [$other getName] stand less than 60 um apart"
    }
  }
}
foreach edge {xMin yMin xMax} {
  if {[lsearch -exact [lmap inst $macros {[$inst getBBox] $edge}] [$core $edge]] < 0} {
    fail "no SRAM is flush with the core edge $edge"
  }
}

# KEEP-OUTS
# Every halo carries a hard blockage and no row. Global placement is not legal
# yet, so only fixed cells (taps) are held to the halos here.
set hard [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]}}]
foreach macro $macros {
  set box [$macro getBBox]
  set keepout [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  if {![llength [lmap blockage $hard {expr {[list [$blockage xMin] [$blockage yMin] [$blockage xMax] [$blockage yMax]] eq $keepout ? 1 : [continue]}}]]} {
    fail "[$macro getName] has no hard blockage over its halo"
  }
  lassign $keepout left bottom right top
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < $right && [$area xMax] > $left && [$area yMin] < $top && [$area yMax] > $bottom} {
      fail "row [$row getName] enters the halo of [$macro getName]"
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $right && [$cell xMax] > $left && [$cell yMin] < $top && [$cell yMax] > $bottom} {
      fail "[$inst getName] stands in the halo of [$macro getName]"
    }
  }
}
set soft [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}}]
foreach macro $macros {
  foreach other $macros {
    set left [$macro getBBox]
    set right [$other getBBox]
    set gap [expr {[$right xMin] - [$left xMax]}]
    if {[$left yMin] == [$right yMin] && $gap > 0 && $gap < 3 * $halo
        && ![llength [lmap box $soft {expr {[$box xMin] == [$left xMax] && [$box xMax] == [$right xMin] ? 1 : [continue]}}]]} {
      fail "the channel between [$macro getName] and [$other getName] has no soft blockage"
    }
  }
}

# MERGE STAGES
# Each feature memory's merge stage lies along its port-0 edge, the north edge
# of the mirrored row, within 100 um of it.
foreach macro $macros {
  if {![regexp {^(.*)/u_feat_([a-z]+)/u_macro$} [$macro getName] -> unit feature]} {
    continue
  }
  set box [$macro getBBox]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[string match "$unit/u_${feature}_merge/*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    fail "no merge stage u_${feature}_merge"
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMax] || $y > [$box yMax] + 100 * $dbu} {
    unmet merge-stages [format "the %s merge stage centres at (%.0f, %.0f) um, away from its port-0 edge" $feature [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}

# PINS
set lowest [expr {$south_top + $strip_depth * $dbu + $halo}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  switch -glob $name {
    pix_*   { set edge west }
    rec_*   { set edge east }
    s_axi_* { set edge north }
    default { set edge south }
  }
  set found [dict get {0 west 1 east 2 south 3 north} [lsearch -exact [list \
    [expr {[$box xMin] == [$die xMin]}] [expr {[$box xMax] == [$die xMax]}] \
    [expr {[$box yMin] == [$die yMin]}] [expr {[$box yMax] == [$die yMax]}]] 1]]
  if {$found ne $edge} {
    fail "pin $name is on the $found edge, not $edge"
  }
  if {$edge in {west east} && [$box yMin] < $lowest} {
    fail "pin $name lies in the span of the moved south row"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through port buffers, scan flip-flops and
# the lockup latch to scan_out[k].
# Hold repair puts delay cells on the chains as well, all with pins A and X.
proc is_buffer {inst} {
  regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]
}

# The next scan input or lockup latch on a net, through any tree of buffers
# and delay cells that repair has put on it.
proc next_stage {net {depth 0}} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [regexp {__dlxtn_[0-9]+$} [[$inst getMaster] getName]])} {
      return $iterm
    }
  }
  if {$depth < 10} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
        set found [next_stage [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}

# The output port that a net reaches through buffers.
proc port_of {net {depth 0}} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  if {$depth < 10} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
        set found [port_of [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        if {$found ne {}} {
          return $found
        }
      }
    }
  }
  return {}
}
set scan_flops [lmap inst [$block getInsts] {expr {[regexp {__s(e?)df} [[$inst getMaster] getName]] ? $inst : [continue]}}]
set lengths {}
set seen [dict create]
for {set k 0} {$k < 8} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last {}
  while {[set iterm [next_stage $net]] ne {}} {
    set inst [$iterm getInst]
    if {[dict exists $seen $inst]} {
      fail "chain $k meets [$inst getName] twice"
      break
    }
    dict set seen $inst 1
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {[port_of $net] ne "scan_out\[$k\]"} {
    fail "chain $k does not reach scan_out\[$k\]"
  }
  if {$last ne {} && [string match "*first_stage*" [$last getName]]} {
    fail "chain $k ends on [$last getName]"
  }
  lappend lengths $length
}
set mean [expr {[tcl::mathop::+ {*}$lengths] / 8.0}]
if {[tcl::mathop::+ {*}$lengths] != [llength $scan_flops]} {
  fail "the chains hold [tcl::mathop::+ {*}$lengths] of [llength $scan_flops] scan flip-flops"
}
if {$mean == 0 || ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / $mean > 0.05} {
  fail "chain lengths $lengths differ by more than 5%"
}
foreach inst [$block getInsts] {
  if {[regexp {__df|__edf} [[$inst getMaster] getName]]} {
    fail "[$inst getName] is no scan flip-flop"
  }
}

# ROUTING LAYERS
set config [open $::env(CONFIG)]
set settings [dict create]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
if {[dict get $settings MIN_ROUTING_LAYER] ne "met1" || [dict get $settings MAX_ROUTING_LAYER] ne "met4"} {
  fail "signals route on [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], not met1 to met4"
}
set met5 [[ord::get_db_tech] findLayer met5]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $met5 && !$supply} {
        fail "signal net [$net getName] has a special wire on met5"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $met5 && !$supply} {
          fail "pin [$bterm getName] lies on met5"
        }
      }
    }
  }
}
if {![llength [lmap net {VDD VSS} {expr {[[$block findNet $net] getSWires] ne {} ? 1 : [continue]}}]]} {
  fail "the supply nets have no grid"
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: pass"
