foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# The SDC is read in the mode that SIGNOFF_MODE names. The macro and supply
# checks run once, with the flow's own mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# CONSTRAINTS
utl::redirectStringBegin
read_sdc sdc/ddp.sdc
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages \n] {
  if {[regexp {not found|matched nothing|no valid objects} $line]} {
    lappend failures "$mode: $line"
  }
}
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $messages -> count]} {
  lappend failures "$mode: $count unconstrained endpoints"
}

if {$mode eq "flow"} {
  # MACROS
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid at $x $y"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }

  # SUPPLIES
  # Every supply pin must sit on VDD or VSS, and both grids must reach the
  # SRAM rings. Cells are judged once they are legalized, so the grid check
  # runs in floorplan mode here.
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr floating
        if {$floating <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
      }
    }
  }
  if {$floating > 10} {
    lappend failures "[expr {$floating - 10}] more supply pins are not on their net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend failures "supply $net: $message"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "checks passed: $mode"
