# ============================================================================
# closure.tcl
# Repair ECO on the routed database of ape
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco.tcl]

set stage_dir $build_dir/closure
file mkdir $stage_dir/reports

# The stage runs in two passes. The first opens the detailed route stage's
# database, the second the first pass's own, so that what the first pass's
# routing moved is repaired on its extraction. In run 9 hold at FF went
# from +3.7 ps to -1.2 ps when a clock buffer's nets were routed again.
set pass $::env(CLOSURE_PASS)
if {$pass ni {1 2}} {
    error "CLOSURE_PASS is $pass, not 1 or 2"
}

# The first pass writes its database and extraction under pass1/, and only
# the second writes the stage's own database, so that a build stopped between
# the passes leaves no database that make takes for the stage's result.
if {$pass == 1} {
    set source_db   $build_dir/droute/$design_name.odb
    set source_spef $build_dir/droute/reports/final.spef
    set target      closure/pass1
    set target_spef $stage_dir/pass1/final.spef
} else {
    set source_db   $stage_dir/pass1/$design_name.odb
    set source_spef $stage_dir/pass1/final.spef
    set target      closure
    set target_spef $stage_dir/reports/final.spef
}
eco_open $source_db $source_spef
set block [ord::get_db_block]
set routed [eco_figures]

set before_state [eco_state]
set before_connections [eco_connections]
global_route -start_incremental

# ============================================================================
# Clock-pin slew
# ============================================================================

# A register whose clock pin is over the target on the routed extraction
# gets a buffer of its own beside it, which drives that pin alone. The tree
# builder can hang a register on a trunk net of its branch, and the routed
# wire to it then ends with a slow edge.
set_case_analysis 0 [get_ports test_mode]
lassign [clock_pin_slews $closure_clock_slew_target] routed_clock_slew slow_clock_pins
unset_case_analysis [get_ports test_mode]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_buffers 0
foreach pin $slow_clock_pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $closure_clock_buffer -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name closure${pass}_clkbuf_$clock_buffers -net_name closure${pass}_clknet_$clock_buffers
    incr clock_buffers
}

# ============================================================================
# Setup
# ============================================================================

# LVT cells on paths within the margin take their SLVT flavour, which
# leaves every wire in place.
eco_swap_flavours $closure_setup_margin 1000
set after_setup [eco_figures]

# ============================================================================
# Slew, load and hold
# ============================================================================

# Port nets are held from here on, since a flavour swap leaves their wires
# as they are but a resize or a buffer does not.
set held_cells [eco_hold_ports]
repair_design -slew_margin $closure_slew_margin -cap_margin $closure_slew_margin
repair_timing -hold -hold_margin $closure_hold_margin -verbose
set repaired [eco_figures]

# ============================================================================
# Legalisation and routing
# ============================================================================

eco_legalise $before_state
set nets [eco_nets_to_route $before_state $before_connections]
set routes [eco_route $nets $stage_dir/reports/drc_pass$pass.rpt]
eco_release_ports

set antennas [check_antennas -report_file $stage_dir/reports/antenna_pass$pass.rpt]
if {$antennas > 0} {
    error "$antennas nets break antenna rules, see $stage_dir/reports/antenna_pass$pass.rpt"
}

save_checkpoint $target

# ============================================================================
# Reports
# ============================================================================

eco_extract $target_spef
set closed [eco_figures]
set changes [eco_changes $before_state [eco_state]]

set summary [open $stage_dir/reports/closure_pass$pass.rpt w]
puts $summary [format "%-34s %10s %10s %10s %10s" "" "routed" "swapped" "repaired" "rerouted"]
foreach {key label} [list setup_wns "setup WNS ($slow_corner)" setup_tns "setup TNS ($slow_corner)" \
                         hold_wns "hold WNS ($fast_corner)" hold_tns "hold TNS ($fast_corner)" \
                         slow_hold_wns "hold WNS ($slow_corner)"] {
    puts $summary [format "%-34s %10s %10s %10s %10s ps" $label [dict get $routed $key] \
        [dict get $after_setup $key] [dict get $repaired $key] [dict get $closed $key]]
}
puts $summary ""
foreach kind {added removed resized swapped moved} {
    puts $summary [format "%-34s %10d" "cells $kind" [llength [dict get $changes $kind]]]
}
puts $summary [format "%-34s %10d" "cells touched" [eco_touched_count $changes]]
set_case_analysis 0 [get_ports test_mode]
set closed_clock_slew [lindex [clock_pin_slews $closure_clock_slew_target] 0]
unset_case_analysis [get_ports test_mode]
puts $summary [format "%-34s %10d" "clock buffers added" $clock_buffers]
puts $summary [format "%-34s %10.1f %10.1f ps" "clock-pin slew at TT, routed/rerouted" \
    $routed_clock_slew $closed_clock_slew]
puts $summary [format "%-34s %10d" "nets routed again" [llength $nets]]
puts $summary [format "%-34s %10d" "detailed routes" $routes]
puts $summary [format "%-34s %10d" "port cells held" [llength $held_cells]]
close $summary

report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/reports/paths_pass$pass.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 1 >> $stage_dir/reports/paths_pass$pass.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths_pass$pass.rpt
