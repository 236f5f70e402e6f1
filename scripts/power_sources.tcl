# Prints the [power] sources for signoff/ddp.toml: both ends of every met5
# strap, where the chip's grid meets the block edge.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

foreach name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set half [expr {([$box yMax] - [$box yMin]) / 2 / $dbu}]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMin] / $dbu + $half}] $y]
      lappend points [format {["met5", %.2f, %.2f]} [expr {[$box xMax] / $dbu - $half}] $y]
    }
  }
  if {[llength $points] == 0} {
    error "power_sources.tcl: no met5 strap on $name"
  }
  puts "sources.$name = \[\n  [join [lsort -dictionary $points] ",\n  "]\n\]"
}
