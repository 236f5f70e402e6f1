# HALOS
# Rows end 30 um from every SRAM. The global placer sees no rows, only
# blockages, so each halo also gets a hard one, clipped to the core.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {30 * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  create_blockage -region [lmap value [list \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]] \
    {expr {$value / double($dbu)}}]
}

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 30 -halo_width_y 30
