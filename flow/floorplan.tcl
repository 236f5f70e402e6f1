set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

set halo 30.0
set spacing 60.0
set base_utilization 0.42
set reduced_utilization 0.48
set target_utilization $::env(STARTING_UTILIZATION)

proc snap {value {step 0.005}} {
  expr {round($value / $step) * $step}
}

proc find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper/u_macro" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one SRAM in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place_sram {inst x y} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
  $inst setPlacementStatus LOCKED
}

# NETLIST AREA
# Standard-cell area of the netlist as it enters the floorplan, scan flops
# included. Later stages read it from the database for the utilization.
set netlist_area 0.0
set area_by_unit [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set netlist_area [expr {$netlist_area + $area}]
  set unit [lindex [split [$inst getName] /] 0]
  if {[dict exists $area_by_unit $unit]} {
    set area [expr {$area + [dict get $area_by_unit $unit]}]
  }
  dict set area_by_unit $unit $area
}

# The reduced outline starts from the base's final netlist, with its repair
# buffers. Its utilization counts the base's netlist area, and its units'
# areas are scaled to that.
set scale 1.0
if {[info exists ::env(NETLIST_AREA)]} {
  set scale [expr {$::env(NETLIST_AREA) / $netlist_area}]
  set netlist_area $::env(NETLIST_AREA)
}
odb::dbDoubleProperty_create $block netlist_area_um2 $netlist_area

# MACROS
# Data flows from the pixel link in the west to the records in the east. The
# line memory serves the labeler and sits west in the south row, the queue
# halves sit east next to the record pins. Both rows are mirrored: the feature
# row turns its write ports north to band A and its read ports south to band
# B, and the south row turns port 0 north to band B.
set features {}
foreach wrapper {u_feat_area u_feat_bbox u_feat_peak u_feat_sum} {
  lappend features [find_macro $wrapper]
}
set line_labels [find_macro u_line_labels]
set queue_lo [find_macro u_queue_lo]
set queue_hi [find_macro u_queue_hi]
lassign [size_of $line_labels] wide_width wide_height
lassign [size_of [lindex $features 0]] feature_width feature_height

# South row, flush with the south, west and east core edges. Both queue halves
# keep the 60 um spacing, and the spare width goes to the west gap, which takes
# the clock and test pins.
set queue_hi_x [snap [expr {$core_right - $wide_width}]]
set queue_lo_x [snap [expr {$queue_hi_x - $spacing - $wide_width}]]
set west_gap [list [expr {$core_left + $wide_width}] $queue_lo_x]
set east_gap [list [expr {$queue_lo_x + $wide_width}] $queue_hi_x]
if {[lindex $west_gap 1] - [lindex $west_gap 0] < $spacing} {
  error "floorplan: the south row needs a core width of [expr {3 * $wide_width + 2 * $spacing}] um"
}
if {$core_left + 4 * $feature_width + 3 * $spacing > $core_right} {
  error "floorplan: the feature row does not fit the core width"
}

# BANDS
# Band B holds the labeler and the queue control, band A the rest, with the
# merge stages of the feature memories along the feature row's north edge.
# Band A is sized from its own logic, in the base at BAND_A_UTILIZATION and in
# the reduced outline at its starting utilization, and band B keeps what
# remains between the rows, together with the west gap of the south row and
# the east bay beside the feature row. Each outline sizes its bands so, and
# neither keeps room for the other.
set line_unit [lindex [split [$line_labels getName] /] 0]
set queue_unit [lindex [split [$queue_lo getName] /] 0]
set band_b_area 0.0
foreach unit [lsort -unique [list $line_unit $queue_unit]] {
  set band_b_area [expr {$band_b_area + [dict get $area_by_unit $unit]}]
}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/u_[a-z]+_merge/} [$inst getName] -> unit] && $unit in [list $line_unit $queue_unit]} {
    set master [$inst getMaster]
    set band_b_area [expr {$band_b_area - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_b_area [expr {$band_b_area * $scale}]
set band_a_area [expr {$netlist_area - $band_b_area}]

# Bottom of the core, die bottom and band A's share give the rows of one
# outline. The feature row's top edge lies 0.8 um above a multiple of 6.9 um
# from the die's bottom edge (edges at 2.5 and 3.6 um above one overflowed in
# global routing).
proc plan_rows {bottom die_bottom share} {
  foreach name {core_top core_width halo wide_height feature_height} {
    upvar 1 $name $name
  }
  set south_top [expr {$bottom + $wide_height}]
  set band_a_height [expr {$share / $core_width}]
  set feature_top [expr {$core_top - $band_a_height - $halo}]
  set feature_top [expr {$die_bottom + 6.9 * round(($feature_top - $die_bottom - 0.8) / 6.9) + 0.8}]
  set feature_top [snap $feature_top]
  set feature_y [snap [expr {$feature_top - $feature_height}]]
  if {$feature_y - $halo < $south_top + $halo + 60.0} {
    error "floorplan: band B is [expr {$feature_y - $south_top - 2 * $halo}] um high"
  }
  dict create south_top $south_top feature_y $feature_y feature_top $feature_top \
    band_b [list [expr {$south_top + $halo}] [expr {$feature_y - $halo}]] \
    band_a [list [expr {$feature_top + $halo}] $core_top]
}

set die_bottom [expr {[[$block getDieArea] yMin] / double($dbu)}]
set band_a_base $base_utilization
if {[info exists ::env(BAND_A_UTILIZATION)]} {
  set band_a_base $::env(BAND_A_UTILIZATION)
}
set band_a_density [expr {$target_utilization == $base_utilization ? $band_a_base : $target_utilization}]
set rows [plan_rows $core_bottom $die_bottom [expr {$band_a_area / $band_a_density}]]
set south_top [dict get $rows south_top]
set feature_y [dict get $rows feature_y]
set feature_top [dict get $rows feature_top]
set band_a_bottom [lindex [dict get $rows band_a] 0]
puts [format "floorplan: netlist area %.0f um2, band A %.0f um2, band B %.0f um2" \
  $netlist_area $band_a_area $band_b_area]
puts [format "floorplan: at %.2f, band B %.1f to %.1f, feature row %.2f to %.2f, band A %.1f to %.1f" \
  $target_utilization {*}[dict get $rows band_b] $feature_y $feature_top {*}[dict get $rows band_a]]

place_sram $line_labels $core_left $core_bottom
place_sram $queue_lo $queue_lo_x $core_bottom
place_sram $queue_hi $queue_hi_x $core_bottom
set x $core_left
foreach inst $features {
  place_sram $inst [snap $x] $feature_y
  set x [expr {$x + $feature_width + $spacing}]
}

# STRIP
# The reduced outline's core starts higher by the strip depth and keeps the
# base's north edge. The depth takes the base's free area to 48%, rounded to
# the met3 track pitch of 0.68 um so that the west and east pins stay on
# track. The reduced outline gets it from its own configuration.
if {$target_utilization == $base_utilization} {
  source $::env(DDP_ROOT)/flow/utilization.tcl
  set strip_depth [expr {0.68 * round($strip_depth / 0.68)}]
  set base_bottom $core_bottom
} else {
  set strip_depth $::env(STRIP_DEPTH)
  set base_bottom [expr {$core_bottom - $strip_depth}]
}
set base_die_bottom [expr {$base_bottom - ($core_bottom - $die_bottom)}]
set base_rows [plan_rows $base_bottom $base_die_bottom [expr {$band_a_area / $band_a_base}]]
set strip_rows [plan_rows [expr {$base_bottom + $strip_depth}] [expr {$base_die_bottom + $strip_depth}] \
  [expr {$band_a_area / $reduced_utilization}]]
odb::dbDoubleProperty_create $block strip_depth_um $strip_depth
puts [format "floorplan: strip %.2f um, reduced outline's band B %.1f to %.1f, band A %.1f to %.1f" \
  $strip_depth {*}[dict get $strip_rows band_b] {*}[dict get $strip_rows band_a]]

# CHANNELS
# The placer fills the channels between SRAMs with logic, and global routing
# then overflows at their mouths. Soft blockages keep them for repair buffers.
# A gap wider than three halos is a bay for logic rather than a channel.
set gaps [list [list {*}$west_gap $core_bottom $south_top] [list {*}$east_gap $core_bottom $south_top]]
for {set i 1} {$i < [llength $features]} {incr i} {
  set left [expr {[[[lindex $features [expr {$i - 1}]] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[lindex $features $i] getBBox] xMin] / double($dbu)}]
  lappend gaps [list $left $right $feature_y $feature_top]
}
foreach gap $gaps {
  lassign $gap left right bottom top
  if {$right - $left < 3 * $halo} {
    create_blockage -soft -region [list $left $bottom $right $top]
  }
}

# READ DATA CHANNELS
# The registered read data of each feature memory crosses from band B to its
# merge stage in band A through the gaps beside it. The halos close the gaps
# to cells, and their vertical tracks must carry the read data with room to
# spare.
set tracks 0
foreach layer {met2 met4} {
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitchX] / double($dbu)}]
  set tracks [expr {$tracks + int($spacing / $pitch)}]
}
foreach inst $features {
  set wrapper [file dirname [$inst getName]]
  set crossing 0
  foreach cell [$block getInsts] {
    if {[string match "$wrapper/rd_data*" [$cell getName]]} {
      incr crossing
    }
  }
  if {$crossing > $tracks / 2} {
    error "floorplan: $wrapper has $crossing read data bits for $tracks gap tracks"
  }
  puts "floorplan: $wrapper read data $crossing bits, gap tracks $tracks"
}

# PINS
# The pin order comes from flow/ddp.pins, one line per edge. West and east
# pins stand where both outlines have the same band beside them, so that they
# keep their coordinates in the reduced outline: the pixel pins beside band A
# as the reduced outline sizes it, the record pins beside band B and the east
# bay, above the south row's reduced-outline span. South pins enter through the west gap of
# the south row, on whichever south edge the outline has.
proc place_column {names edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / ($count + 1) / 0.68) * 0.68}]
  if {$pitch < 1.36} {
    error "floorplan: $count pins do not fit between $low and $high"
  }
  set pitch [expr {min($pitch, 2.72)}]
  set y [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set y [expr {0.34 + 0.68 * round(($y - 0.34) / 0.68)}]
  set x [expr {$edge eq "west" ? [[$block getDieArea] xMin] / double($dbu) : [[$block getDieArea] xMax] / double($dbu)}]
  foreach name $names {
    place_pin -pin_name $name -layer met3 -location [list $x $y] -pin_size {0.6 1.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

proc place_row {names edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  set pitch [expr {floor(($high - $low) / ($count + 1) / 0.46) * 0.46}]
  if {$pitch < 0.92} {
    error "floorplan: $count pins do not fit between $low and $high"
  }
  set pitch [expr {min($pitch, 2.76)}]
  set x [expr {($low + $high - ($count - 1) * $pitch) / 2}]
  set x [expr {0.23 + 0.46 * round(($x - 0.23) / 0.46)}]
  set die [$block getDieArea]
  set y [expr {$edge eq "south" ? [$die yMin] / double($dbu) : [$die yMax] / double($dbu)}]
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 1.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# A bus range such as pix_ch0[0:11] stands for its bits in that order.
set pin_order [dict create]
set file [open $::env(DDP_ROOT)/flow/ddp.pins]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set names {}
  foreach word [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
      for {set i $first} {$i <= $last} {incr i} {
        lappend names "$bus\[$i\]"
      }
    } else {
      lappend names $word
    }
  }
  dict set pin_order [lindex $line 0] $names
}
close $file
set listed [concat {*}[dict values $pin_order]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    error "floorplan: pin [$bterm getName] is not in flow/ddp.pins"
  }
}

# The reduced outline takes the base's pins as they are, the south ones moved
# up to its south edge.
if {[info exists ::env(BASE_PINS)]} {
  source $::env(BASE_PINS)
} else {
  set pixel_low [expr {max([lindex [dict get $base_rows band_a] 0], [lindex [dict get $strip_rows band_a] 0])}]
  place_column [dict get $pin_order west] west $pixel_low $core_top

  set record_pins [dict get $pin_order east]
  set record_low [expr {max([dict get $base_rows south_top], [dict get $strip_rows south_top]) + $halo}]
  set record_high [expr {min($record_low + 2.72 * ([llength $record_pins] + 1), [dict get $base_rows feature_top])}]
  place_column $record_pins east $record_low $record_high

  place_row [dict get $pin_order north] north [expr {$core_left + 2.0 * $core_width / 3}] $core_right
  place_row [dict get $pin_order south] south {*}$west_gap
}

# Each edge must hold its pins in the order of flow/ddp.pins.
set die [$block getDieArea]
dict for {edge names} $pin_order {
  set keyed {}
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    switch $edge {
      west {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [$box yMin]
      }
      east {
        set on_edge [expr {[$box xMax] == [$die xMax]}]
        set position [$box yMin]
      }
      north {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set position [$box xMin]
      }
      south {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set position [$box xMin]
      }
    }
    if {!$on_edge} {
      error "floorplan: pin $name is not on the $edge edge"
    }
    lappend keyed [list $position $name]
  }
  if {[lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}] ne $names} {
    error "floorplan: the $edge pins are not in the order of flow/ddp.pins"
  }
}
