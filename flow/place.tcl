# After global placement: the merge stages are freed for legalization, the
# SRAM pins get their drivers, and the scan chains follow the placement.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [string match "*_merge/*" [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(DDP_ROOT)/flow/macro_pins.tcl
source $::env(DDP_ROOT)/flow/chains.tcl
estimate_parasitics -placement
