set utilization_script [file join [file dirname [info script]] .. flow utilization.tcl]
set tolerance 0.1
set failures 0

proc verdict {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

proc load {file} {
  if {![file exists $file]} {
    error "no database $file"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}

# Starting utilization by the flow's own definition, with its netlist area and
# core width.
proc utilization_of {block} {
  source $::utilization_script
  list $utilization $netlist_area $core_width $strip_depth
}

# Signal pins by name: the die edge that each touches, then its boxes as
# layer and corners in database units.
proc pins_of {block} {
  set die [$block getDieArea]
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set edge none
    if {[llength $boxes]} {
      lassign [lindex $boxes 0] layer left bottom right top
      if {$left == [$die xMin]} {
        set edge west
      } elseif {$right == [$die xMax]} {
        set edge east
      } elseif {$bottom == [$die yMin]} {
        set edge south
      } elseif {$top == [$die yMax]} {
        set edge north
      }
    }
    dict set pins [$bterm getName] [list $edge [lsort $boxes]]
  }
  return $pins
}

proc microns {block value} {
  expr {$value / double([$block getDbUnitsPerMicron])}
}

set base [load $::env(BASE)]
set reduced [load $::env(REDUCED)]
puts "outline: BASE $::env(BASE)"
lassign [utilization_of $base] base_utilization netlist_area core_width exact_depth
puts "outline: REDUCED $::env(REDUCED)"
lassign [utilization_of $reduced] reduced_utilization reduced_netlist_area reduced_core_width reduced_spare
set base_pins [pins_of $base]
set reduced_pins [pins_of $reduced]

puts [format "outline: netlist %.0f um2 in BASE, %.0f um2 in REDUCED, core width %.2f um" \
  $netlist_area $reduced_netlist_area $core_width]
set recorded [odb::dbDoubleProperty_find $base strip_depth_um]
if {$recorded ne "NULL"} {
  puts [format "outline: BASE's floorplan recorded a strip of %.2f um" [$recorded getValue]]
}

# NORTH, EAST AND WEST PINS
set moved {}
set south {}
dict for {name pin} $base_pins {
  lassign $pin edge boxes
  if {$edge eq "south"} {
    lappend south $name
    continue
  }
  if {$edge eq "none" || ![dict exists $reduced_pins $name] || [lindex [dict get $reduced_pins $name] 1] ne $boxes} {
    set found [expr {[dict exists $reduced_pins $name] ? [lindex [dict get $reduced_pins $name] 1] : "absent"}]
    lappend moved "$name ($edge) BASE {$boxes} REDUCED {$found}"
  }
}
set extra [lmap name [dict keys $reduced_pins] {expr {[dict exists $base_pins $name] ? [continue] : $name}}]
verdict [expr {![llength $moved] && ![llength $extra]}] \
  "[expr {[dict size $base_pins] - [llength $south]}] north, east and west pins keep BASE's position, layer and size[expr {[llength $moved] ? ", [llength $moved] differ" : ""}][expr {[llength $extra] ? ", REDUCED adds [lsort $extra]" : ""}]"
foreach line [lrange $moved 0 4] {
  puts "  $line"
}

# SOUTH PINS
proc by_x {pins names} {
  set order [lmap name $names {list $name [lindex [dict get $pins $name] 1 0 1]}]
  lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}
}
set reduced_die_bottom [[$reduced getDieArea] yMin]
set off_edge {}
foreach name $south {
  if {![dict exists $reduced_pins $name] || [lindex [dict get $reduced_pins $name] 1 0 2] != $reduced_die_bottom} {
    lappend off_edge $name
  }
}
set same_order [expr {![llength $off_edge] && [by_x $base_pins $south] eq [by_x $reduced_pins $south]}]
verdict [expr {[llength $south] && $same_order}] \
  "[llength $south] south pins in BASE's order on REDUCED's south die edge[expr {[llength $off_edge] ? ", off the edge: [lrange $off_edge 0 9]" : ""}]"

# STRIP
# The die and the core rise together by whole rows of 2.72 um, and the strip
# is the shallowest such that takes REDUCED to 48%: one row less would leave
# REDUCED's free area more than the netlist needs at 48%.
set rises {}
foreach area {getDieArea getCoreArea} {
  lappend rises [microns $base [expr {[[$reduced $area] yMin] - [[$base $area] yMin]}]]
}
lassign $rises die_rise core_rise
set rows [expr {$die_rise / 2.72}]
set whole [expr {abs($rows - round($rows)) < 0.002 && abs($core_rise - $die_rise) < 0.005}]
verdict [expr {$whole && $reduced_spare <= 0.005 && $reduced_spare > -2.72}] \
  [format "die and core rise by %.2f and %.2f um (%.2f rows); REDUCED's free area against the netlist at 48%% is %+.2f um of core height (0 to -2.72 asked)" \
    $die_rise $core_rise $rows $reduced_spare]

# MET5 STRAPS
# The met5 supply pins do not move, so every strap of REDUCED lies
# where BASE has one, and every strap of BASE inside REDUCED's core is there.
proc straps_of {block} {
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
          lappend straps [list [$net getName] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lsort -unique $straps
}
set base_straps [straps_of $base]
set reduced_straps [straps_of $reduced]
set core_bottom [[$reduced getCoreArea] yMin]
set core_top [[$reduced getCoreArea] yMax]
set inside [lmap strap $base_straps {
  expr {[lindex $strap 1] >= $core_bottom && [lindex $strap 2] <= $core_top ? $strap : [continue]}
}]
set stray [lmap strap $reduced_straps {expr {$strap in $base_straps ? [continue] : $strap}}]
set missing [lmap strap $inside {expr {$strap in $reduced_straps ? [continue] : $strap}}]
verdict [expr {[llength $reduced_straps] && ![llength $stray] && ![llength $missing]}] \
  "[llength $reduced_straps] met5 straps of REDUCED stand where BASE has them[expr {[llength $stray] ? ", [llength $stray] elsewhere" : ""}][expr {[llength $missing] ? ", [llength $missing] of BASE missing" : ""}]"

set changed {}
foreach {area name} {getDieArea die getCoreArea core} {
  foreach edge {xMin xMax yMax} {
    if {[[$base $area] $edge] != [[$reduced $area] $edge]} {
      lappend changed "$name $edge"
    }
  }
}
verdict [expr {![llength $changed]}] "die and core keep BASE's west, east and north edges[expr {[llength $changed] ? ", moved: $changed" : ""}]"

# UTILIZATION
verdict [expr {abs($reduced_utilization - 48.0) <= $tolerance}] \
  [format "REDUCED starting utilization %.2f%% is 48%% +- %.1f" $reduced_utilization $tolerance]
verdict [expr {abs($base_utilization - 42.0) <= $tolerance}] \
  [format "BASE starting utilization %.2f%% is 42%% +- %.1f" $base_utilization $tolerance]

if {$failures} {
  puts "OUTLINE CHECK FAIL: $failures items"
  exit 1
}
puts "OUTLINE CHECK PASS"
