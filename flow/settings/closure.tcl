# ============================================================================
# closure.tcl
# Timing closure settings of ape
# ============================================================================

# Repair on the routed extraction, which gave sign-off's slack to 0.1 ps.
# Hold is repaired only where it is nearly missed, since a buffer costs a
# detailed route of the whole block.
set closure_setup_margin  5.0
set closure_slew_margin   5
set closure_hold_margin   0.5

# Register clock pins over this slew at TT on the routed extraction, 5 ps
# inside sign-off's 60 ps, get a buffer of their own.
set closure_clock_slew_target 55.0
set closure_clock_buffer      BUFx4_ASAP7_75t_L

# A new neighbour can leave a routed pin without access (DRT-1231). New and
# resized cells keep a gap of one site while they are legalised, and the
# signal nets of cells within the reach (none at 0) are routed again.
set eco_padding_sites     1
set eco_neighbour_reach   0.0
