# ============================================================================
# cts.tcl
# Clock tree and repair settings of ape
# ============================================================================

# The platform's clock wire model is 51 ohm/um, while M5 has 19, so the
# tree is sized and estimated on M5. BUFx12 drives every level.
set clock_wire_layer      M5
set cts_buffer            BUFx12_ASAP7_75t_L
set cts_cluster_size      20
set cts_cluster_diameter  40

# The macros' clock pins leave the tree builder's root net and hang on an
# early branch, this far ahead of the registers' mean arrival at SS, within
# the window; the stage fails on a lead outside it. Each branch is a trim
# cell and a driver beside its own tap, and a buffer beside the macro's clock
# pins. The ladders run from the fastest cell to the slowest. A first guess
# of a branch's delay and of its wire (ps a um from tap to pins) picks the
# first tap, within reach of the pins where one will do.
set macro_clock_lead      50.0
set macro_lead_window     15.0
set macro_driver_buffer   BUFx12_ASAP7_75t_L
set macro_pin_buffers     {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_trim_cells      {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set macro_branch_delay    110.0
set macro_wire_delay      0.25
set macro_tap_reach       60.0

# Trimming stops once every branch is this close, after at most this many
# passes. A branch moves to another tap only when no pair on its own tap
# comes within the move threshold, and first to taps about as far from its
# pins as the one it was swept on, since the wire's delay is far from linear
# in its length.
set macro_lead_tolerance  4.0
set macro_branch_passes   4
set macro_move_threshold  8.0
set macro_distance_window 20.0

# Trunk nets, which drive no register, take double spacing.
set trunk_spacing         *2

# Repair after the tree. The setup margin is the 29 ps that the 0.909 ns
# revision takes from every path.
set eco_setup_margin      29.0
set cts_hold_margin       5.0
set slvt_ceiling          20.0
set clock_slew_limit      60.0
set port_skew_limit       46.9

# Hold repair may also use the kit's two shortest delay cells, which the
# platform's *xp* pattern bars. HB3 and HB4 stay barred, since HB4 alone
# takes 98 to 125 ps at SS.
set hold_delay_cells      {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}
