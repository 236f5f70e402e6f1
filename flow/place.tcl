# After global placement: the SRAM pins get their drivers, and the scan chains
# follow the placement.
source $::env(DDP_ROOT)/flow/macro_pins.tcl
source $::env(DDP_ROOT)/flow/chains.tcl
estimate_parasitics -placement
