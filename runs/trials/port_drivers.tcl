# ============================================================================
# port_drivers.tcl
# Trial 8d: clock drivers over port registers sized towards the register mean
# ============================================================================

# Not part of the flow. For the trial it was sourced in a copy of
# flow/cts.tcl right after the macro branch's first trim
# (tune_branches "after the tree"), whose procs and variables it uses, and
# the stage was run by hand on a copy of the placed database (Trials 8a to
# 8e: Port Registers and the Tree, section 3).

# Port registers sit near their pins at the edges of the core, where the
# tree's last stage runs a long wire from the parent buffer to the leaf
# buffer. Each parent buffer over port leaves, and then each port leaf
# buffer, takes the size that brings its port registers nearest the mean.
set port_leaf_tolerance 8.0
set port_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

set block [ord::get_db_block]
set pl_port_ends [concat \
    [get_fanout -flat -from [get_ports -quiet {in_* fill_* axi_* out_* scan_in* rst_n}] -endpoints_only] \
    [get_fanin -flat -to [all_outputs] -startpoints_only]]
set pl_leaves {}
foreach cell [lsort -unique [lmap pin $pl_port_ends { [sta::sta_to_db_inst [get_cells -of_objects $pin]] getName }]] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    dict lappend pl_leaves [$net getName] [get_pins "$cell/CLK"]
}
# groups: key -> {driver inst, port pins}
set leaf_groups {}
set parent_groups {}
dict for {leaf pins} $pl_leaves {
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    dict set leaf_groups $leaf [list $driver $pins]
    set parent_net [[$driver findITerm A] getNet]
    set parent_driver [$parent_net getFirstOutput]
    if {$parent_driver eq "NULL"} continue
    set pinst [$parent_driver getInst]
    if {![string match BUF* [[$pinst getMaster] getName]] || [string match *_macro_* [$pinst getName]]} continue
    set key [$parent_net getName]
    if {[dict exists $parent_groups $key]} {
        dict set parent_groups $key [list $pinst [concat [lindex [dict get $parent_groups $key] 1] $pins]]
    } else {
        dict set parent_groups $key [list $pinst $pins]
    }
}
puts "port leaves [dict size $leaf_groups], parents [dict size $parent_groups]"

proc group_offset {pins mean} {
    expr {[tcl::mathop::+ {*}[lmap p $pins { get_property $p arrival_max_rise }]] / [llength $pins] - $mean}
}

proc port_census {label} {
    global pl_leaves
    estimate_parasitics -placement
    set ms [register_mean arrival_max_rise]; set mf [register_mean arrival_min_rise]
    set o15 0; set o15f 0; set lo 0; set hi 0
    dict for {leaf pins} $pl_leaves {
        foreach p $pins {
            set o [expr {[get_property $p arrival_max_rise] - $ms}]
            if {abs($o) > 15} { incr o15 }
            if {abs([get_property $p arrival_min_rise] - $mf) > 15} { incr o15f }
            set lo [expr {min($lo,$o)}]; set hi [expr {max($hi,$o)}]
        }
    }
    puts [format "port census, %s: %.1f to %.1f ps at SS, %d over 15 at SS, %d at FF" $label $lo $hi $o15 $o15f]
}

# Sweep every driver of the groups through the sizes at once, then give
# each group the size nearest the mean.
proc size_groups {groups label} {
    global port_sizes port_leaf_tolerance
    estimate_parasitics -placement
    set mean [register_mean arrival_max_rise]
    set start {}
    dict for {key group} $groups {
        lassign $group inst pins
        dict set start $key [list [[$inst getMaster] getName] [group_offset $pins $mean]]
    }
    set table {}
    foreach size $port_sizes {
        dict for {key group} $groups {
            set inst [lindex $group 0]
            if {[[$inst getMaster] getName] ne $size} { $inst swapMaster [[ord::get_db] findMaster $size] }
        }
        estimate_parasitics -placement
        set mean [register_mean arrival_max_rise]
        dict for {key group} $groups { dict lappend table $key [group_offset [lindex $group 1] $mean] }
    }
    set changed 0; set spans {}
    dict for {key group} $groups {
        lassign [dict get $start $key] size0 offset0
        set offsets [dict get $table $key]
        set choice $size0
        if {abs($offset0) > $port_leaf_tolerance} {
            set best $offset0
            foreach size $port_sizes offset $offsets {
                if {abs($offset) < abs($best) - 1.0} { set best $offset; set choice $size }
            }
        }
        lappend spans [expr {[lindex $offsets 0] - [lindex $offsets end]}]
        [lindex $group 0] swapMaster [[ord::get_db] findMaster $choice]
        if {$choice ne $size0} { incr changed }
    }
    set spans [lsort -real $spans]
    puts [format "port sizing, %s: %d of %d drivers changed; size range moves a group by %.1f to %.1f ps" $label $changed [dict size $groups] [lindex $spans 0] [lindex $spans end]]
}

port_census "after the tree"
size_groups $parent_groups "parents"
port_census "after parent sizing"
size_groups $leaf_groups "leaves"
port_census "after leaf sizing"
size_groups $leaf_groups "leaves, second pass"
port_census "after second leaf pass"
set sizes_used {}
dict for {k g} [dict merge $parent_groups $leaf_groups] { dict incr sizes_used [[[lindex $g 0] getMaster] getName] }
puts "port driver sizes: $sizes_used"
