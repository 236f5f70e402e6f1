# MERGE STAGES
# Each feature memory's merge stage sits with its write registers along the
# memory's port-0 edge (the north edge in the mirrored row), so that only the
# registered read data crosses the feature row. The global placer's fences
# fail on this floorplan (GPL-0304 with a negative region utilization), so the
# stages are laid out here in a strip just outside the halo and held there
# while the rest is placed around them. flow/place.tcl frees them for
# legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {30 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach macro [$block getInsts] {
  if {![regexp {^(.*)/u_feat_([a-z]+)/u_macro$} [$macro getName] -> unit feature]} {
    continue
  }
  set cells {}
  set area 0
  foreach inst [$block getInsts] {
    if {[string match "$unit/u_${feature}_merge/*" [$inst getName]]} {
      lappend cells $inst
      set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
  }
  if {![llength $cells]} {
    error "merge: no merge stage u_${feature}_merge in $unit"
  }

  # Strip at 45% density.
  set box [$macro getBBox]
  set width [$box getDX]
  set rows [expr {int(ceil($area / (0.45 * $width * $row_height)))}]
  set per_row [expr {int(ceil([llength $cells] / double($rows)))}]
  set index 0
  foreach inst $cells {
    set x [expr {[$box xMin] + ($index % $per_row) * $width / $per_row}]
    set y [expr {[$box yMax] + $halo + ($index / $per_row) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "merge: %s stage, %d cells in %d rows above the port-0 edge" $feature [llength $cells] $rows]
}
