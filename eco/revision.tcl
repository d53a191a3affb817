# ============================================================================
# revision.tcl
# Round frame of the 1,100 MHz revision
# ============================================================================

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow eco.tcl]

if {![info exists ::env(CLK_PERIOD_PS)] || $::env(CLK_PERIOD_PS) != $revision_period} {
    error "the revision's rounds run with CLK_PERIOD_PS at $revision_period"
}

# Each round starts from the one before, the first from the base's final
# database. Fill comes out for the edits and goes back at the end.
proc revision_open {round} {
    global build_dir base_build_dir design_name stage_dir base_state start_state start_connections start_figures
    set stage_dir $build_dir/round$round
    file mkdir $stage_dir/reports
    if {$round == 1} {
        set from $base_build_dir/final
        set spef $from/$design_name.spef
    } else {
        set from $build_dir/round[expr {$round - 1}]
        set spef $from/reports/final.spef
    }
    eco_open $from/$design_name.odb $spef
    set start_figures [eco_figures]
    remove_fillers

    if {$round == 1} {
        eco_write_state [eco_state] $build_dir/base_state.txt
    }
    set base_state [eco_read_state $build_dir/base_state.txt]
    set start_state [eco_state]
    set start_connections [eco_connections]
    global_route -start_incremental
}

# Every LVT cell on a path within the margin at the slow corner, registers
# and clock gates aside, takes its SLVT flavour.
proc revision_swap_flavours {margin} {
    eco_swap_flavours $margin 2000
}

proc revision_close {round edited} {
    global build_dir stage_dir design_name base_state start_state start_connections start_figures \
        slow_corner fast_corner revision_touched_limit
    eco_legalise $start_state
    set nets [eco_nets_to_route $start_state $start_connections]
    set routes [eco_route $nets $stage_dir/reports/drc.rpt]
    eco_release_ports

    set antennas [check_antennas -report_file $stage_dir/reports/antenna.rpt]
    if {$antennas > 0} {
        error "$antennas nets break antenna rules, see $stage_dir/reports/antenna.rpt"
    }

    eco_write_layout $stage_dir
    eco_extract $stage_dir/reports/final.spef
    set closed [eco_figures]

    set round_changes [eco_changes $start_state [eco_state]]
    set total_changes [eco_changes $base_state [eco_state]]
    set base_cells 0
    dict for {name entry} $base_state {
        set master [[ord::get_db] findMaster [lindex $entry 0]]
        if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
            incr base_cells
        }
    }
    set total [eco_touched_count $total_changes]
    set share [expr {100.0 * $total / $base_cells}]

    set summary [open $stage_dir/reports/round.rpt w]
    puts $summary "Round $round at $::env(CLK_PERIOD_PS) ps"
    puts $summary [format "%-30s %10s %10s %10s" "" "start" "edited" "routed"]
    foreach {key label} [list setup_wns "setup WNS ($slow_corner)" setup_tns "setup TNS ($slow_corner)" \
                             hold_wns "hold WNS ($fast_corner)" hold_tns "hold TNS ($fast_corner)" \
                             slow_hold_wns "hold WNS ($slow_corner)"] {
        puts $summary [format "%-30s %10s %10s %10s ps" $label [dict get $start_figures $key] \
            [dict get $edited $key] [dict get $closed $key]]
    }
    puts $summary ""
    puts $summary [format "%-30s %10s %10s" "cells" "this round" "all rounds"]
    foreach kind {added removed resized swapped moved} {
        puts $summary [format "%-30s %10d %10d" $kind [llength [dict get $round_changes $kind]] \
            [llength [dict get $total_changes $kind]]]
    }
    puts $summary [format "%-30s %10d %10d" touched [eco_touched_count $round_changes] $total]
    puts $summary [format "%-30s %10d" "base cells" $base_cells]
    puts $summary [format "%-30s %10.2f %% (bound %.1f %%)" "touched share" $share $revision_touched_limit]
    puts $summary [format "%-30s %10d" "nets routed again" [llength $nets]]
    puts $summary [format "%-30s %10d" "detailed routes" $routes]
    close $summary

    report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $stage_dir/reports/paths.rpt
    report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -digits 1 >> $stage_dir/reports/paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths.rpt

    if {$share > $revision_touched_limit} {
        error "the rounds touch $total of $base_cells cells, [format %.2f $share]%, over $revision_touched_limit%"
    }
}
