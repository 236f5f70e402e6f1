# MERGE STAGES
# Each feature memory's merge stage and its write registers go in a region just
# outside the halo of the memory's port-0 edge (the north edge in the mirrored
# row), so that only the registered read data crosses the feature row. The
# region is compact and the cells stay free inside it: a stage pinned along the
# whole 480 um edge spread each adder over the strip and cost 5 ns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {30 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set density 0.40

foreach macro [$block getInsts] {
  if {![regexp {^(.*)/u_feat_([a-z]+)/u_macro$} [$macro getName] -> unit feature]} {
    continue
  }
  set cells {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "$unit/u_${feature}_merge/*" [$inst getName]]} {
      lappend cells $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  if {![llength $cells]} {
    error "merge: no merge stage u_${feature}_merge in $unit"
  }

  # Twice as wide as high, centred on the port-0 edge, whole rows.
  set box [$macro getBBox]
  set rows [expr {int(ceil(sqrt($area / $density / 2.0) / $row_height))}]
  set height [expr {$rows * $row_height}]
  set width [expr {int(ceil($area / $density / $height))}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set left [expr {max([$box xMin], $centre - $width / 2)}]
  set right [expr {min([$box xMax], $left + $width)}]
  set bottom [expr {[$box yMax] + $halo}]
  set bottom [expr {int(ceil(double($bottom) / $row_height)) * $row_height}]
  set top [expr {$bottom + $height}]

  set region [odb::dbRegion_create $block "u_${feature}_merge"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "merge: %s stage, %d cells, %.0f um2 in %.0f x %.0f um above the port-0 edge" \
    $feature [llength $cells] [expr {$area / $dbu / $dbu}] \
    [expr {($right - $left) / double($dbu)}] [expr {$height / double($dbu)}]]
}
