# ============================================================================
# eco.tcl
# ECO round procedures on a routed database
# ============================================================================

# A round opens a routed database with its extraction, edits it inside an
# incremental global route, legalises only what changed, and routes again
# the nets whose pins changed or moved.

proc eco_open {odb spef} {
    global corners flow_sdc signal_layers clock_layers
    read_libraries
    read_db $odb
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]

    # A router opened on a routed database checks the trunk rule's double
    # spacing against the rails on every trunk wire, and finds about 500
    # spacing violations on M1 and M2 that no pass removes, although the
    # routing stage had ended clean with the same rule. The rule is dropped
    # before an ECO, so rerouted trunk nets take the kit's own spacing.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
    }
    if {![grt::have_routes]} {
        error "$odb holds no global routes"
    }
}

proc eco_slack {scene min_max} {
    sta::format_time [sta::worst_slack_scene [get_scenes $scene] $min_max] 1
}

proc eco_tns {scene min_max} {
    sta::format_time [sta::total_negative_slack_scene_cmd [get_scenes $scene] $min_max] 1
}

proc eco_figures {} {
    global slow_corner fast_corner
    dict create \
        setup_wns [eco_slack $slow_corner max] setup_tns [eco_tns $slow_corner max] \
        hold_wns [eco_slack $fast_corner min] hold_tns [eco_tns $fast_corner min] \
        slow_hold_wns [eco_slack $slow_corner min]
}

# ============================================================================
# Instance state
# ============================================================================

# Master, origin and orientation of every cell but fill
proc eco_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set state [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc eco_write_state {state file} {
    set channel [open $file w]
    dict for {name entry} $state {
        puts $channel [list $name {*}$entry]
    }
    close $channel
}

proc eco_read_state {file} {
    set state {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        dict set state [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $state
}

# Two masters that differ only in threshold flavour share footprint and pins.
proc eco_flavour_swap {old new} {
    regsub {_ASAP7_75t_S?L$} $old {} old_base
    regsub {_ASAP7_75t_S?L$} $new {} new_base
    expr {$old_base eq $new_base}
}

# Names added, removed, resized, swapped in flavour and moved since a state
proc eco_changes {before after} {
    set changes [dict create added {} removed {} resized {} swapped {} moved {}]
    dict for {name entry} $after {
        if {![dict exists $before $name]} {
            dict lappend changes added $name
            continue
        }
        lassign [dict get $before $name] old_master old_x old_y old_orient
        lassign $entry master x y orient
        if {$master ne $old_master} {
            dict lappend changes [expr {[eco_flavour_swap $old_master $master] ? "swapped" : "resized"}] $name
        }
        if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
            dict lappend changes moved $name
        }
    }
    dict for {name entry} $before {
        if {![dict exists $after $name]} {
            dict lappend changes removed $name
        }
    }
    return $changes
}

proc eco_touched_count {changes} {
    llength [lsort -unique [concat {*}[dict values $changes]]]
}

# Every LVT cell on a path within the margin at the slow corner, registers
# and clock gates aside, takes its SLVT flavour. The flavours share footprint
# and pins, so these cells keep their wires. Four passes, each on the paths
# that the last one left within the margin.
proc eco_swap_flavours {margin path_count} {
    global slow_corner
    for {set pass 0} {$pass < 4} {incr pass} {
        set path_ends [find_timing_paths -path_delay max -scenes [get_scenes $slow_corner] \
            -group_path_count $path_count -endpoint_path_count 1 -slack_max $margin]
        if {![llength $path_ends]} break
        foreach path_end $path_ends {
            foreach pin [[$path_end path] pins] {
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                if {![regexp {^(.*)_ASAP7_75t_L$} [get_property $cell ref_name] -> base]} continue
                if {[regexp {^(SDF|DFF|ICG)} $base]} continue
                replace_cell $cell ${base}_ASAP7_75t_SL
            }
        }
    }
}

# ============================================================================
# Connections
# ============================================================================

proc eco_connections {} {
    set connections {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set connections [$net getName] [lsort $pins]
    }
    return $connections
}

# Port nets and the cells on them keep their wires. Rerouting a port net on
# the routed database stopped the detailed router (checkConnectivity break
# on axi_rdata[92], then a segmentation fault).
proc eco_hold_ports {} {
    set cells {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set_dont_touch [get_nets [$net getName]]
        foreach iterm [$net getITerms] {
            lappend cells [[$iterm getInst] getName]
        }
    }
    set cells [lsort -unique $cells]
    if {[llength $cells]} {
        set_dont_touch [get_cells $cells]
    }
    return $cells
}

# The hold is the stage's own, so the saved database carries no dont_touch.
proc eco_release_ports {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        $net setDoNotTouch 0
        foreach iterm [$net getITerms] {
            [$iterm getInst] setDoNotTouch 0
        }
    }
}

# ============================================================================
# Legalisation
# ============================================================================

# Cells whose master and place are unchanged are locked, so only new and
# resized cells move.
proc eco_legalise {before} {
    global eco_padding_sites
    set locked {}
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        set entry [dict get $before $name]
        set master [[$inst getMaster] getName]
        if {[lindex $entry 0] eq $master
            || ([eco_flavour_swap [lindex $entry 0] $master] && [lrange $entry 1 2] eq [$inst getLocation])} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
            continue
        }
        lappend padded $name
    }

    # New and resized cells keep a gap to their neighbours, whose routed pins
    # they would otherwise leave without access (DRT-1231).
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend padded [$inst getName]
        }
    }
    set names [lmap name $padded { string map {[ \\[ ] \\]} $name }]
    set padded {}
    if {[llength $names]} {
        set padded [get_cells $names]
        set_placement_padding -instances $padded -left $eco_padding_sites -right $eco_padding_sites
    }
    detailed_placement
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ============================================================================
# Routing
# ============================================================================

# Nets to route again: those whose connections changed, those on a new,
# resized or moved cell, and the signal nets of cells within reach of one,
# whose pins a new neighbour can leave without access (DRT-1231). Flavour
# swaps keep footprint and pins, so their nets keep their wires.
proc eco_nets_to_route {before_state before_connections} {
    global eco_neighbour_reach
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set changes [eco_changes $before_state [eco_state]]
    set after_connections [eco_connections]

    set names {}
    dict for {name pins} $after_connections {
        if {![dict exists $before_connections $name] || [dict get $before_connections $name] ne $pins} {
            dict set names $name 1
        }
    }

    set changed [lsort -unique [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]]
    set reach [expr {round($eco_neighbour_reach * $dbu)}]
    set boxes {}
    foreach name $changed {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set names [$net getName] 1
            }
        }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }

    # Neighbours by row: cells are binned by their lower edge.
    set rows {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        dict for {row insts} $rows {
            if {$row < $y_low - 2 * $reach || $row > $y_high} continue
            foreach inst $insts {
                set inst_box [$inst getBBox]
                if {[$inst_box xMax] < $x_low || [$inst_box xMin] > $x_high
                    || [$inst_box yMax] < $y_low || [$inst_box yMin] > $y_high} continue
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]
                        && [llength [$net getBTerms]] == 0} {
                        dict set names [$net getName] 1
                    }
                }
            }
        }
    }
    return [lmap name [dict keys $names] { $block findNet $name }]
}

# A fresh session can stop the router on a routed database with a pin left
# without an access point (DRT-1231), on nets that were never touched, as it
# rips up neighbours in its later passes. The router writes nothing back
# before it stops, so every signal wire is then removed and the block routed
# again from its guides, which routes it whole as the first pass did.
proc eco_detailed_route {drc_report} {
    global droute_end_iteration
    detailed_route -output_drc $drc_report \
        -droute_end_iter $droute_end_iteration \
        -drc_report_iter_step 10 \
        -verbose 1
}

proc eco_route {nets drc_report} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # A round of flavour swaps alone leaves every wire in place.
    if {![llength $nets]} {
        close [open $drc_report w]
        return 0
    }
    set routes 1
    if {[catch {eco_detailed_route $drc_report} message]} {
        if {![string match *DRT-1231* $message]} {
            error "detailed routing of the ECO stopped: $message"
        }
        puts "ECO route stopped with DRT-1231; every signal net is routed again from its guides"
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        eco_detailed_route $drc_report
        set routes 2
    }
    set violations [drt::detailed_route_num_drvs]
    if {$violations > 0} {
        error "detailed routing of the ECO ends with $violations violations, see $drc_report"
    }
    return $routes
}

# ============================================================================
# Extraction
# ============================================================================

# Written after the database is saved, since extraction drops the router's
# patches from the session's copy.
proc eco_extract {spef} {
    global corners flow_sdc rcx_rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $flow_sdc
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Layout
# ============================================================================

# Fill, database, DEF, netlist and GDS of a finished stage. The database is
# written ahead of any extraction, which drops the router's patches.
proc eco_write_layout {stage_dir} {
    global design_name fill_cells tap_cell klayout_tech tech_lef cell_lefs macro_lefs cell_gds gds_allow_empty
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    write_db $stage_dir/$design_name.odb
    write_def $stage_dir/$design_name.def
    write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $stage_dir/$design_name.v

    # The layer map's LEF paths are resolved from the DEF's folder, so the
    # technology file is made there. Streamed from elsewhere, the GDS would
    # lose its vias with only a warning.
    set layer_tech $stage_dir/$design_name.lyt
    exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
        --template $klayout_tech \
        --output $layer_tech \
        --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
        --reference-dir $stage_dir

    # The macros are abstracts without layout and stay empty cells.
    set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
    if {[catch {exec klayout -zz \
            -rd design_name=$design_name \
            -rd in_def=$stage_dir/$design_name.def \
            -rd in_files=[join $cell_gds " "] \
            -rd seal_file= \
            -rd layer_map= \
            -rd tech_file=$layer_tech \
            -rd out_file=$stage_dir/$design_name.gds \
            -r $::env(FLOW_HOME)/util/def2stream.py > $stage_dir/reports/stream.log 2>@1} message]} {
        error "GDS streaming failed, see $stage_dir/reports/stream.log: $message"
    }
}
