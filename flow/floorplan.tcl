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
set south_top [expr {$core_bottom + $wide_height}]
set queue_hi_x [snap [expr {$core_right - $wide_width}]]
set queue_lo_x [snap [expr {$queue_hi_x - $spacing - $wide_width}]]
set west_gap [list [expr {$core_left + $wide_width}] $queue_lo_x]
set east_gap [list [expr {$queue_lo_x + $wide_width}] $queue_hi_x]
if {[lindex $west_gap 1] - [lindex $west_gap 0] < $spacing} {
  error "floorplan: the south row needs a core width of [expr {3 * $wide_width + 2 * $spacing}] um"
}

# Band B holds the labeler and the queue control at the reduced outline's
# utilization, plus the rows of the strip that the south neighbour takes. The
# merge stages of the feature memories belong to band A.
set line_unit [lindex [split [$line_labels getName] /] 0]
set queue_unit [lindex [split [$queue_lo getName] /] 0]
set band_b_area 0.0
foreach unit [lsort -unique [list $line_unit $queue_unit]] {
  set band_b_area [expr {$band_b_area + [dict get $area_by_unit $unit]}]
}
set merge_area [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)/u_([a-z]+)_merge/} [$inst getName] -> unit feature] && $unit in [list $line_unit $queue_unit]} {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[dict exists $merge_area $feature]} {
      set area [expr {$area + [dict get $merge_area $feature]}]
    }
    dict set merge_area $feature $area
  }
}
foreach feature [dict keys $merge_area] {
  set band_b_area [expr {$band_b_area - [dict get $merge_area $feature]}]
}
set strip_depth [expr {$netlist_area * (1.0 / $base_utilization - 1.0 / $reduced_utilization) / $core_width}]
set band_b_height [expr {$band_b_area / ($reduced_utilization * $core_width) + $strip_depth}]
puts [format "floorplan: netlist area %.0f um2, band B %.0f um2, strip %.1f um" \
  $netlist_area $band_b_area $strip_depth]

# Feature row, flush west, with its top edge 0.8 um above a multiple of 6.9 um
# (edges at 2.5 and 3.6 um above one overflowed in global routing).
set feature_top [expr {$south_top + 2 * $halo + $band_b_height + $feature_height}]
set feature_top [snap [expr {6.9 * round(($feature_top - 0.8) / 6.9) + 0.8}]]
set feature_y [snap [expr {$feature_top - $feature_height}]]
set band_a_bottom [expr {$feature_top + $halo}]
if {$core_top - $band_a_bottom < 100.0} {
  error "floorplan: band A is [expr {$core_top - $band_a_bottom}] um high"
}
if {$core_left + 4 * $feature_width + 3 * $spacing > $core_right} {
  error "floorplan: the feature row does not fit the core width"
}

place_sram $line_labels $core_left $core_bottom
place_sram $queue_lo $queue_lo_x $core_bottom
place_sram $queue_hi $queue_hi_x $core_bottom
set x $core_left
foreach inst $features {
  place_sram $inst [snap $x] $feature_y
  set x [expr {$x + $feature_width + $spacing}]
}

puts [format "floorplan: band B %.1f to %.1f, feature row %.2f to %.2f, band A %.1f to %.1f" \
  [expr {$south_top + $halo}] [expr {$feature_y - $halo}] $feature_y $feature_top $band_a_bottom $core_top]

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
# West and east pins stay inside their bands, above the span that the south
# row takes when it moves north by the strip depth, so that they keep their
# coordinates in the reduced outline. South pins enter through the west gap.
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
  set x [expr {$edge eq "west" ? 0.0 : [[$block getDieArea] xMax] / double($dbu)}]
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
  set y [expr {$edge eq "south" ? 0.0 : [[$block getDieArea] yMax] / double($dbu)}]
  foreach name $names {
    place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 1.2} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set pixel_pins [concat pix_valid pix_ready [bus pix_ch0 12] [bus pix_ch1 12] [bus pix_ch2 12] pix_eol pix_eos]
place_column $pixel_pins west $band_a_bottom $core_top

# Where band B is too short for the record pins, they continue up the east
# edge beside the feature row.
set record_pins [concat rec_valid rec_ready [bus rec_data 64]]
set record_low [expr {$south_top + $strip_depth + $halo}]
set record_high [expr {$feature_y - $halo}]
if {$record_high - $record_low < 1.36 * ([llength $record_pins] + 1)} {
  set record_high $feature_top
}
place_column $record_pins east $record_low $record_high

set axi_pins [concat s_axi_awvalid s_axi_awready [bus s_axi_awaddr 8] s_axi_wvalid s_axi_wready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_bvalid s_axi_bready [bus s_axi_bresp 2] \
  s_axi_arvalid s_axi_arready [bus s_axi_araddr 8] s_axi_rvalid s_axi_rready [bus s_axi_rdata 32] \
  [bus s_axi_rresp 2]]
place_row $axi_pins north [expr {$core_left + 2.0 * $core_width / 3}] $core_right

set south_pins [concat [bus scan_in 8] rst_n aresetn clk aclk scan_en test_mode irq [bus scan_out 8]]
place_row $south_pins south {*}$west_gap
