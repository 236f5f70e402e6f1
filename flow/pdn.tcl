# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# met5 carries supply only, in straps that form the block's supply pins, at a
# pitch and phase the block chooses. Signals stay on met1 to met4.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
# The met5 straps lie at y = 32.64 + k x 27.2 um in both outlines,
# which share their coordinates, so the offset counts from wherever the core
# starts.
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set met5_offset [format %.2f [expr {fmod(32.64 - $core_bottom + 27.2 * 100, 27.2)}]]
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps run on over the SRAMs and reach the met4 sides of their rings.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MX} \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
