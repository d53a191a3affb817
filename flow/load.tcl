# ============================================================================
# load.tcl
# Libraries, corners and checkpoints for every OpenROAD stage
# ============================================================================

set settings_dir [file join [file dirname [info script]] settings]
source [file join $settings_dir common.tcl]

# The make recipe names the stage's settings files in FLOW_SETTINGS, the same
# files as in its stamp. A stage run by hand takes the list from make -n.
if {![info exists ::env(FLOW_SETTINGS)] || [llength $::env(FLOW_SETTINGS)] == 0} {
    error "FLOW_SETTINGS names no stage settings, see the stage's recipe in make -n"
}
foreach settings_name $::env(FLOW_SETTINGS) {
    source [file join $settings_dir $settings_name.tcl]
}

set_thread_count $thread_count

# The kit's Liberty has timing groups on output pins, and the macros' one
# typical view is read again for every corner.
suppress_message STA 1212
suppress_message STA 1140

proc read_libraries {} {
    global corners liberty_files macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        # Cells first, so that the session takes their ps and fF units.
        foreach file [concat [dict get $liberty_files $corner] $macro_libs] {
            read_liberty -corner $corner $file
        }
    }
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
}

# Timing setup shared by every stage after the netlist is in.
proc read_constraints {} {
    global flow_sdc rc_tcl dont_use_cells
    read_sdc $flow_sdc
    source $rc_tcl
    set_dont_use $dont_use_cells
}

proc open_checkpoint {stage} {
    global build_dir design_name signal_layers clock_layers
    read_libraries
    read_db $build_dir/$stage/$design_name.odb
    read_constraints
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_checkpoint {stage} {
    global build_dir design_name
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$design_name.odb
}

# ============================================================================
# Clock-pin slew, used by the tree, closure and final stages
# ============================================================================

# Worst slew at TT on the registers' clock pins, in ps, and the pins over
# the bound, under the session's case analysis
proc clock_pin_slews {bound} {
    set scene [get_scenes TT]
    set worst 0.0
    set over {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"] {
        set vertex [lindex [$pin vertices] 0]
        set slew 0.0
        foreach edge {rise fall} {
            set slew [expr {max($slew, [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 2])}]
        }
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} {
            lappend over $pin
        }
    }
    return [list $worst $over]
}

# ============================================================================
# Mirroring, used by the placement and tree stages
# ============================================================================

# Half-perimeter of the terminals of the given nets, in database units
proc nets_hpwl {nets} {
    set total 0
    foreach net $nets {
        set box [$net getTermBBox]
        incr total [expr {[$box dx] + [$box dy]}]
    }
    return $total
}

# Mirrors each movable core cell about its vertical axis where that shortens
# its nets, visiting the cells in the database's order. Supply and special
# nets and nets of more than max_pins cell pins are not counted, as in the
# placer's own optimize_mirroring. That command visits nets in the order of
# their memory addresses, so its result changed between runs of the same
# database at the same thread count; this pass repeats exactly. It prints
# the count of cells mirrored and the half-perimeter before and after.
proc mirror_cells {block max_pins} {
    set flip {R0 MY MY R0 MX R180 R180 MX}
    set counted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] > $max_pins} continue
        dict set counted $net 1
    }
    set before [nets_hpwl [dict keys $counted]]
    set mirrored 0
    foreach inst [$block getInsts] {
        if {![$inst isCore] || [$inst isFixed]} continue
        set orient [$inst getOrient]
        if {![dict exists $flip $orient]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $counted $net] && $net ni $nets} {
                lappend nets $net
            }
        }
        if {![llength $nets]} continue
        set old [nets_hpwl $nets]
        $inst setLocationOrient [dict get $flip $orient]
        if {[nets_hpwl $nets] < $old} {
            incr mirrored
        } else {
            $inst setLocationOrient $orient
        }
    }
    set after [nets_hpwl [dict keys $counted]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "mirror_cells: mirrored %d cells, half-perimeter %.1f um before, %.1f um after" \
        $mirrored [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
}
