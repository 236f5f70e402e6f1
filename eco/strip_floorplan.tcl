source $::env(DDP_ROOT)/flow/floorplan.tcl

# FEATURE ROW GAPS
# At 48% the band between the macro rows is about 100 um high, and the labeler
# reaches its merge stages north of the feature row through the row's gaps.
# With 60 um gaps and a 330 um east bay that traffic overflowed global routing
# in a column over the gap west of u_feat_peak (runs strip-3 and strip-4). The
# reduced outline spreads the row over the core instead: flush west, 60 um
# short of the east edge so that the record pins keep their way in, and the
# width between spread over three equal gaps, each a bay of logic between
# band A and band B.
set east_end [expr {$core_right - $spacing}]
set gap [expr {($east_end - $core_left - [llength $features] * $feature_width) / ([llength $features] - 1)}]
if {$gap < $spacing} {
  error "strip floorplan: feature row gaps of $gap um"
}
set x $core_left
foreach inst $features {
  lassign [$inst getLocation] origin_x origin_y
  set shift [expr {round([snap $x] * $dbu) - [[$inst getBBox] xMin]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$origin_x + $shift}] $origin_y
  $inst setPlacementStatus LOCKED
  set x [expr {$x + $feature_width + $gap}]
}
puts [format "strip floorplan: feature row gaps %.2f um, east end %.2f um" $gap $east_end]

# The soft blockages of the old 60 um gaps go, and the wide gaps take logic.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] >= round($feature_y * $dbu) - 1 && [$box yMax] <= round($feature_top * $dbu) + 1} {
    odb::dbBlockage_destroy $blockage
  }
}
