# SCAN FLIP-FLOPS
# Every flip-flop becomes its scan twin of the same drive and keeps its name,
# so the floorplan and its utilization count the scan area. Until the chains
# are stitched, each scan input takes the flop's own output.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master -> base]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    error "scan: $master has no scan twin"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
  incr swapped
}
puts "scan: $swapped flip-flops replaced by scan flip-flops"
