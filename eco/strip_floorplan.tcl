source $::env(DDP_ROOT)/flow/floorplan.tcl

# BANDS
# Band A at the outline's own 48% would take the whole strip out of band B and
# leave it 108.2 um high. Both bands rise instead from the base's fill by the
# same ratio of 48 to 42, and the feature row moves up with band A's lower
# edge. The base's channel blockages go with the row's old place.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= round($feature_y * $dbu) - 1 && [$box yMax] <= round($feature_top * $dbu) + 1} {
    odb::dbBlockage_destroy $blockage
  }
}
set band_a_density [expr {$band_a_base * $target_utilization / $base_utilization}]
set rows [plan_rows $core_bottom $die_bottom [expr {$band_a_area / $band_a_density}]]
set rise [expr {round(([dict get $rows feature_y] - $feature_y) * $dbu)}]
set feature_y [dict get $rows feature_y]
set feature_top [dict get $rows feature_top]
lassign [dict get $rows band_b] band_b_low band_b_high
puts [format "strip floorplan: band A at %.3f, band B %.1f to %.1f (%.1f um), feature row %.2f to %.2f, band A %.1f to %.1f" \
  $band_a_density $band_b_low $band_b_high [expr {$band_b_high - $band_b_low}] $feature_y $feature_top \
  {*}[dict get $rows band_a]]
foreach inst $features {
  lassign [$inst getLocation] origin_x origin_y
  $inst setPlacementStatus PLACED
  $inst setLocation $origin_x [expr {$origin_y + $rise}]
  $inst setPlacementStatus LOCKED
}

# FEATURE ROW
# The labeler's traffic between band B and band A crosses the feature row at
# its west end, next to the line memory, and overflowed global routing over
# u_feat_area and u_feat_bbox whether the row had three 159 um gaps (runs
# strip-5 and strip-7) or four 119 um gaps (run strip-11). The row therefore
# moves east with the base's 60 um channels, ending 60 um short of the east
# edge so that the record pins keep their way in, and the spare width becomes
# one bay at the west edge, open from band B to band A.
set east_end [expr {$core_right - $spacing}]
set x [expr {$east_end - [llength $features] * $feature_width - ([llength $features] - 1) * $spacing}]
set west_bay [expr {$x - $core_left}]
if {$west_bay < 3 * $halo} {
  error "strip floorplan: west bay of $west_bay um"
}
foreach inst $features {
  lassign [$inst getLocation] origin_x origin_y
  set shift [expr {round([snap $x] * $dbu) - [[$inst getBBox] xMin]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $shift}] $origin_y
  $inst setPlacementStatus LOCKED
  set x [expr {$x + $feature_width + $spacing}]
}
puts [format "strip floorplan: west bay %.2f um, feature row east end %.2f um" $west_bay $east_end]

# Channel blockages at the row's new place
for {set i 1} {$i < [llength $features]} {incr i} {
  set left [expr {[[[lindex $features [expr {$i - 1}]] getBBox] xMax] / double($dbu)}]
  set right [expr {[[[lindex $features $i] getBBox] xMin] / double($dbu)}]
  create_blockage -soft -region [list $left $feature_y $right $feature_top]
}
