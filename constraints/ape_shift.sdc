# ============================================================================
# ape_shift.sdc
# Scan shift mode constraints of ape, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

# The 1,100 MHz revision reads these constraints with CLK_PERIOD_PS at 909.
set clk_period       [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 938.0}]
set scan_clk_period  10000.0

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28.2 [get_clocks clk]
set_clock_uncertainty -hold  8.0  [get_clocks clk]

create_clock -name scan_clk -period $scan_clk_period [get_ports scan_clk]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the root mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]

# Every scan flop takes its scan input: the case analysis is set on the scan
# flops' own SE pins and not on the scan_en port. The port also drives the test
# enable SE of every clock gate, and with SE constant at 1 the timer disables
# the gate's CLK to GCLK arc, which would leave every register behind a gate
# without a clock. With the gates' SE free, the timer keeps that arc and clocks
# those registers by scan_clk through their gate, which scan_en at 1 holds open
# in this mode.
set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# ============================================================================
# Ports on scan_clk
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set data_inputs [all_inputs -no_clocks]
set_input_delay  {*}$outside -max [expr {0.50 * $scan_clk_period}] $data_inputs
set_input_delay  {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max [expr {0.50 * $scan_clk_period}] [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
