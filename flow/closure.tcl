# ============================================================================
# closure.tcl
# Repair ECO on the routed database of ape
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco.tcl]

set stage_dir $build_dir/closure
file mkdir $stage_dir/reports

eco_open $build_dir/droute/$design_name.odb $build_dir/droute/reports/final.spef
set block [ord::get_db_block]
set routed [eco_figures]

set before_state [eco_state]
set before_connections [eco_connections]
global_route -start_incremental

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
set routes [eco_route $nets $stage_dir/reports/drc.rpt]
eco_release_ports

set antennas [check_antennas -report_file $stage_dir/reports/antenna.rpt]
if {$antennas > 0} {
    error "$antennas nets break antenna rules, see $stage_dir/reports/antenna.rpt"
}

save_checkpoint closure

# ============================================================================
# Reports
# ============================================================================

eco_extract $stage_dir/reports/final.spef
set closed [eco_figures]
set changes [eco_changes $before_state [eco_state]]

set summary [open $stage_dir/reports/closure.rpt w]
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
puts $summary [format "%-34s %10d" "nets routed again" [llength $nets]]
puts $summary [format "%-34s %10d" "detailed routes" $routes]
puts $summary [format "%-34s %10d" "port cells held" [llength $held_cells]]
close $summary

report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/reports/paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 1 >> $stage_dir/reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths.rpt
