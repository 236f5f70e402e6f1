# ANTENNAS
# The detailed router's wires run longer than the global guides, so diodes go
# in with a 30% margin on the ratio while a repair still costs no detailed
# routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
global_connect
