# ============================================================================
# place.tcl
# Placement, scan and drop analysis settings of ape
# ============================================================================

set tap_distance      25
set place_density     0.50
set scan_chains       16

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3
