# The starting utilization counts the scan flip-flops, so they go in before
# the outline is sized.
source $::env(DDP_ROOT)/flow/scan.tcl
eliminate_dead_logic

# OUTLINE
# Without CORE_AREA, the core is sized from the netlist at 42% starting
# utilization and 1.6 to 1. The SRAM keep-outs follow the rows that
# flow/floorplan.tcl places: both rows flush west, the south row flush south
# and east, 30 um halos cut off where a row meets the core edge. The frozen
# outline in flow/floorplan.mk is what this sizing gave for the RTL freeze.
if {![info exists ::env(CORE_AREA)] || $::env(CORE_AREA) eq ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo 30.0
  set netlist_area 0.0
  set keepouts 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {![$master isBlock]} {
      set netlist_area [expr {$netlist_area + $width * $height}]
    } elseif {[string match "*u_feat_area/*" [$inst getName]]} {
      set keepouts [expr {$keepouts + ($width + $halo) * ($height + 2 * $halo)}]
    } elseif {[string match "*u_feat_*" [$inst getName]]} {
      set keepouts [expr {$keepouts + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    } elseif {[string match "*u_queue_lo/*" [$inst getName]]} {
      set keepouts [expr {$keepouts + ($width + 2 * $halo) * ($height + $halo)}]
    } else {
      set keepouts [expr {$keepouts + ($width + $halo) * ($height + $halo)}]
    }
  }

  # Sites of unithd are 0.46 by 2.72 um.
  set core_height [expr {sqrt(($netlist_area / 0.42 + $keepouts) / 1.6)}]
  set core_width [expr {round(1.6 * $core_height / 0.46) * 0.46}]
  set core_height [expr {round($core_height / 2.72) * 2.72}]

  # Margins: 10.12 um west and east for the SRAM pins that face the die edge,
  # 19.04 um south so that the south row's top edge lies 0.88 um above a
  # multiple of 6.9 um, 5.44 um north.
  set left 10.12
  set bottom 19.04
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $left $bottom [expr {$left + $core_width}] [expr {$bottom + $core_height}]]
  set ::env(DIE_AREA) [format "0 0 %.2f %.2f" [expr {2 * $left + $core_width}] [expr {$bottom + $core_height + 5.44}]]
  puts [format "outline: netlist %.0f um2, SRAM keep-outs %.0f um2, core %.2f x %.2f um" \
    $netlist_area $keepouts $core_width $core_height]
  puts "outline: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
}
