# ============================================================================
# cts.tcl
# Clock tree, macro clock branch and repair of ape
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage_dir $build_dir/cts
file mkdir $stage_dir/reports

open_checkpoint place

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc scene_slack {scene min_max} {
    sta::format_time [sta::worst_slack_scene [get_scenes $scene] $min_max] 1
}

proc scene_tns {scene min_max} {
    sta::format_time [sta::total_negative_slack_scene_cmd [get_scenes $scene] $min_max] 1
}

proc iterm_centre {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# ============================================================================
# Macro clock pins
# ============================================================================

# The tree builder would put the macros on a tree of their own, balanced
# coarsely against the registers. Their clock pins leave the root net here
# and return on an early branch once the register tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
            dict lappend macro_clock_pins $inst $iterm
        }
    }
}
if {[dict size $macro_clock_pins] != 12} {
    error "found clock pins on [dict size $macro_clock_pins] macros, expected 12"
}

set clock_root [[lindex [dict values $macro_clock_pins] 0 0] getNet]
dict for {inst iterms} $macro_clock_pins {
    foreach iterm $iterms {
        $iterm disconnect
    }
}

# ============================================================================
# Register tree
# ============================================================================

set_wire_rc -clock -layer $clock_wire_layer

# A non-default rule from the tree builder can stop repair_timing after the
# tree (ODB-0445), so the trunk gets its own rule once repair is done.
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets \
    -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Macro clock branch
# ============================================================================

# Arrivals in functional mode, latest at the slow corner
set_case_analysis 0 [get_ports test_mode]

set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]

proc register_mean {property} {
    global register_pins
    set arrivals [lmap pin $register_pins { get_property $pin $property }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

proc output_arrival {inst} {
    set output [$inst getFirstOutput]
    get_property [get_pins "[$inst getName]/[[$output getMTerm] getName]"] arrival_max_rise
}

proc macro_arrival {inst iterms {property arrival_max_rise}} {
    set arrivals {}
    foreach iterm $iterms {
        lappend arrivals [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] $property]
    }
    if {$property eq "arrival_max_rise"} {
        return [tcl::mathfunc::max {*}$arrivals]
    }
    return [tcl::mathfunc::min {*}$arrivals]
}

# Tree nets ahead of every clock gate, from the root down through buffers,
# each with the latest arrival at its driver and the driver's place
proc tree_taps {root} {
    set taps {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend taps [list $net [output_arrival [$driver getInst]] {*}[iterm_centre $driver]]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match *_macro_* [$inst getName]]
                || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    return $taps
}

# The tap whose arrival plus the branch comes nearest the target, among
# those within reach of its pins when there are any
proc nearest_tap {taps x y target branch_delay} {
    global macro_tap_reach macro_wire_delay
    foreach within [list $macro_tap_reach 1e9] {
        set best {}
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$distance > $within} continue
            set estimate [expr {$arrival + $branch_delay + $macro_wire_delay * $distance}]
            if {![llength $best] || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $estimate $distance]
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
}

proc widest {names} {
    set best [lindex $names 0]
    foreach name $names {
        if {[[[ord::get_db] findMaster $name] getWidth] > [[[ord::get_db] findMaster $best] getWidth]} {
            set best $name
        }
    }
    return $best
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc swap_to {inst name} {
    if {[[$inst getMaster] getName] ne $name} {
        $inst swapMaster [[ord::get_db] findMaster $name]
    }
}

# Every pair of trim cell and pin buffer, fastest first
set branch_pairs {}
foreach trim_cell $macro_trim_cells {
    foreach buffer_cell $macro_pin_buffers {
        lappend branch_pairs [list $trim_cell $buffer_cell]
    }
}
set trim_footprint   [widest $macro_trim_cells]
set buffer_footprint [widest $macro_pin_buffers]

# A tap carries one branch at most. Branches that shared a tap were stacked
# on one spot and pushed apart by legalisation, which made them up to 33 ps
# late after their trim.
proc free_taps {taps inst} {
    global branches
    set used {}
    dict for {other branch} $branches {
        if {$other ne $inst} {
            lappend used [[[lindex $branch 0] findITerm A] getNet]
        }
    }
    lmap tap $taps { if {[lindex $tap 0] in $used} continue; set tap }
}

# The trim cell and driver move next to the tap's driver at their widest,
# and the legaliser later finds them a free site.
proc hang_branch {inst tap_net} {
    global branches trim_footprint
    lassign [dict get $branches $inst] trim driver
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    if {[[$trim findITerm A] getNet] ne "NULL"} {
        [$trim findITerm A] disconnect
    }
    [$trim findITerm A] connect $tap_net
    swap_to $trim $trim_footprint
    foreach cell [list $trim $driver] {
        $cell setPlacementStatus PLACED
        $cell setLocation $x $y
    }
}

# Branch cells are timed only once legal, and then held. Later trims swap
# them to narrower cells only, so no later step moves a branch off its timing.
proc legalise_branches {} {
    global branches
    detailed_placement
    dict for {inst branch} $branches {
        foreach cell [lrange $branch 0 2] {
            $cell setPlacementStatus FIRM
        }
    }
}

# Branch arrival against the target, and its distance from tap to pins
proc tap_distance {inst} {
    global branches
    lassign [dict get $branches $inst] trim - - pin_x pin_y
    lassign [iterm_centre [[[$trim findITerm A] getNet] getFirstOutput]] x y
    expr {abs($x - $pin_x) + abs($y - $pin_y)}
}

proc measure_branches {} {
    global branches macro_clock_pins macro_clock_lead macro_target
    estimate_parasitics -placement
    set macro_target [expr {[register_mean arrival_max_rise] - $macro_clock_lead}]
    set result {}
    dict for {inst branch} $branches {
        set tap_driver [[[[[lindex $branch 0] findITerm A] getNet] getFirstOutput] getInst]
        dict set result $inst [list [macro_arrival $inst [dict get $macro_clock_pins $inst]] \
            [output_arrival $tap_driver] [tap_distance $inst]]
    }
    return $result
}

# One estimate for each pair, set on every branch at once, gives each
# branch its delay from tap to pins for every pair.
proc sweep_pairs {} {
    global branches branch_pairs branch_delays branch_corrections branch_tried
    set branch_delays {}
    set branch_corrections {}
    set branch_tried {}
    foreach pair $branch_pairs {
        dict for {inst branch} $branches {
            lassign $branch trim - buffer
            swap_to $trim [lindex $pair 0]
            swap_to $buffer [lindex $pair 1]
        }
        dict for {inst sample} [measure_branches] {
            lassign $sample arrival tap_arrival distance
            dict lappend branch_delays $inst [expr {$arrival - $tap_arrival}]
            dict set branch_distances $inst $distance
        }
    }
    dict for {inst delays} $branch_delays {
        dict set branch_delays $inst [list [dict get $branch_distances $inst] $delays]
    }
}

# Predicted arrival of a branch on a tap with one pair. The correction is
# the last measured miss of the prediction on that tap, carried to every
# pair. A miss on one tap says little about another, so it stays with its tap.
proc predict {inst tap index} {
    global branches branch_delays branch_corrections macro_wire_delay
    lassign [dict get $branches $inst] - - - pin_x pin_y
    lassign $tap net arrival x y
    lassign [dict get $branch_delays $inst] distance delays
    set correction 0.0
    if {[dict exists $branch_corrections $inst $net]} {
        set correction [dict get $branch_corrections $inst $net]
    }
    expr {$arrival + [lindex $delays $index] + $correction
          + $macro_wire_delay * (abs($x - $pin_x) + abs($y - $pin_y) - $distance)}
}

proc best_pair {inst taps} {
    global branch_pairs macro_target
    set best {}
    foreach tap $taps {
        for {set index 0} {$index < [llength $branch_pairs]} {incr index} {
            set error [expr {[predict $inst $tap $index] - $macro_target}]
            if {![llength $best] || abs($error) < abs([lindex $best 2])} {
                set best [list [lindex $tap 0] $index $error]
            }
        }
    }
    return $best
}

# Candidate taps in widening rings: first those as far from the pins as the
# swept tap, where the measured delays hold best, then those within reach,
# then any free tap. A tap that a branch has left is not offered again.
proc tap_rings {inst taps} {
    global branches branch_delays branch_tried macro_tap_reach macro_distance_window
    lassign [dict get $branches $inst] - - - pin_x pin_y
    set swept [lindex [dict get $branch_delays $inst] 0]
    set tried [expr {[dict exists $branch_tried $inst] ? [dict get $branch_tried $inst] : {}}]
    set similar {}
    set near {}
    foreach tap $taps {
        lassign $tap net - x y
        if {$net in $tried} continue
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {abs($distance - $swept) <= $macro_distance_window} {
            lappend similar $tap
        }
        if {$distance <= max($macro_tap_reach, $swept + $macro_distance_window)} {
            lappend near $tap
        }
    }
    set any [lmap tap $taps { if {[lindex $tap 0] in $tried} continue; set tap }]
    list $similar $near $any
}

# Each branch keeps its tap while some pair brings it within tolerance.
# Otherwise it moves to a free tap, within reach of its pins where one will
# do, and the pair is chosen again on the next measurement.
proc choose_pairs {allow_moves} {
    global branches branch_pairs branch_pairs_chosen branch_tried clock_root macro_lead_tolerance \
        macro_move_threshold
    set taps [tree_taps $clock_root]
    set moved 0
    dict for {inst branch} $branches {
        lassign $branch trim - buffer pin_x pin_y
        set tap_net [[$trim findITerm A] getNet]
        set best [best_pair $inst [list [lsearch -inline -index 0 $taps $tap_net]]]
        if {$allow_moves && abs([lindex $best 2]) > $macro_move_threshold} {
            foreach ring [tap_rings $inst [free_taps $taps $inst]] {
                set elsewhere [best_pair $inst $ring]
                if {[llength $elsewhere] && abs([lindex $elsewhere 2]) < abs([lindex $best 2]) - 2.0} {
                    set best $elsewhere
                }
                if {abs([lindex $best 2]) <= $macro_lead_tolerance} break
            }
        }
        lassign $best best_net index
        if {$best_net ne $tap_net} {
            dict lappend branch_tried $inst $tap_net
            hang_branch $inst $best_net
            incr moved
        }
        dict set branch_pairs_chosen $inst $index
    }
    if {$moved} {
        legalise_branches
    }
    dict for {inst branch} $branches {
        lassign $branch trim - buffer
        lassign [lindex $branch_pairs [dict get $branch_pairs_chosen $inst]] trim_cell buffer_cell
        swap_to $trim $trim_cell
        swap_to $buffer $buffer_cell
    }
    return $moved
}

# Measure, correct the predictions and choose again until no branch is
# further off than a move would take. Moves stop one pass before the last,
# so the last pass only trims on legal, held cells.
proc tune_branches {label} {
    global branches branch_pairs branch_pairs_chosen branch_corrections macro_branch_passes \
        macro_move_threshold macro_target
    for {set pass 1} {1} {incr pass} {
        set samples [measure_branches]
        set worst 0.0
        dict for {inst sample} $samples {
            lassign $sample arrival tap_arrival distance
            set tap_net [[[lindex [dict get $branches $inst] 0] findITerm A] getNet]
            set tap [list $tap_net $tap_arrival {*}[iterm_centre [$tap_net getFirstOutput]]]
            set index [dict get $branch_pairs_chosen $inst]
            set correction 0.0
            if {[dict exists $branch_corrections $inst $tap_net]} {
                set correction [dict get $branch_corrections $inst $tap_net]
            }
            dict set branch_corrections $inst $tap_net [expr {$correction + $arrival - [predict $inst $tap $index]}]
            set worst [expr {max($worst, abs($arrival - $macro_target))}]
            puts [format "  %-16s %+7.1f ps on %-34s %s" [$inst getName] [expr {$arrival - $macro_target}] \
                [[[[lindex [dict get $branches $inst] 0] findITerm A] getNet] getName] [lindex $branch_pairs $index]]
        }
        puts [format "macro branch, %s pass %d: target %.1f ps, worst miss %.1f ps" $label $pass $macro_target $worst]
        if {$worst <= $macro_move_threshold || $pass > $macro_branch_passes} break
        choose_pairs [expr {$pass < $macro_branch_passes}]
    }
}

# Build every branch at its widest on the tap whose estimate comes nearest
# the target, one branch to a tap
set macro_target [expr {[register_mean arrival_max_rise] - $macro_clock_lead}]
set taps [tree_taps $clock_root]
set buffer_width [expr {double([[[ord::get_db] findMaster $buffer_footprint] getWidth]) / $dbu}]
set branches {}
dict for {inst iterms} $macro_clock_pins {
    set xs [lmap iterm $iterms { lindex [iterm_centre $iterm] 0 }]
    set ys [lmap iterm $iterms { lindex [iterm_centre $iterm] 1 }]
    set pin_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set pin_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set name [string map {. _} [lindex [split [$inst getName] .] 0]]
    set trim   [odb::dbInst_create $block [[ord::get_db] findMaster $trim_footprint] clktrim_macro_$name]
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_driver_buffer] clkdrv_macro_$name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_footprint] clkbuf_macro_$name]
    dict set branches $inst [list $trim $driver $buffer $pin_x $pin_y]

    set free [free_taps $taps $inst]
    lassign [nearest_tap $free $pin_x $pin_y $macro_target $macro_branch_delay] tap_net
    hang_branch $inst $tap_net

    set box [$inst getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2.0 / $dbu} {
        set buffer_x [expr {[$box xMax] / double($dbu) + $macro_halo + 0.5}]
    } else {
        set buffer_x [expr {[$box xMin] / double($dbu) - $macro_halo - 0.5 - $buffer_width}]
    }
    $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $buffer setPlacementStatus PLACED

    set trim_net [clock_net clknet_trim_macro_$name]
    [$trim findITerm Y] connect $trim_net
    [$driver findITerm A] connect $trim_net
    set drive_net [clock_net clknet_drive_macro_$name]
    [$driver findITerm Y] connect $drive_net
    [$buffer findITerm A] connect $drive_net
    set branch_net [clock_net clknet_macro_$name]
    [$buffer findITerm Y] connect $branch_net
    foreach iterm $iterms {
        $iterm connect $branch_net
    }
}

global_connect
legalise_branches
sweep_pairs
set branch_pairs_chosen {}
dict for {inst branch} $branches {
    dict set branch_pairs_chosen $inst 0
}
choose_pairs 1
tune_branches "after the tree"

# ============================================================================
# Constraints after the tree
# ============================================================================

unset_case_analysis [get_ports test_mode]

# Port budgets count from the registers' mean arrival, which the SDC can
# measure only once the tree stands.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [dict create \
    setup_wns [scene_slack $slow_corner max] setup_tns [scene_tns $slow_corner max] \
    hold_wns  [scene_slack $fast_corner min] hold_tns  [scene_tns $fast_corner min]]

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $eco_setup_margin -verbose

# Delay cells are freed for hold repair alone, where one of them replaces a
# chain of buffers. The setup margin keeps them off the paths that the
# revision's shorter period needs.
set hold_cells_before [llength [get_cells -quiet hold*]]
unset_dont_use $hold_delay_cells
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $cts_hold_margin -verbose
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [get_cells -quiet hold*]] - $hold_cells_before}]

detailed_placement
mirror_cells $block $mirror_max_pins
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Macro branch trim
# ============================================================================

set_case_analysis 0 [get_ports test_mode]
tune_branches "after repair"
unset_case_analysis [get_ports test_mode]
check_placement -verbose

# ============================================================================
# Trunk rule
# ============================================================================

create_ndr -name clock_trunk -spacing $trunk_spacing
set trunk_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set drives_register 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]
            && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}

save_checkpoint cts

# ============================================================================
# Reports
# ============================================================================

set_case_analysis 0 [get_ports test_mode]

proc arrival_stats {pins property} {
    set values [lmap pin $pins { get_property $pin $property }]
    set values [lsort -real $values]
    list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set clock_report [open $stage_dir/reports/clock.rpt w]
puts $clock_report [format "%-34s %8s %8s %8s" "register clock arrival (ps)" min mean max]
set spreads {}
foreach {corner edge property} [list $slow_corner late arrival_max_rise $fast_corner early arrival_min_rise] {
    lassign [arrival_stats $register_pins $property] low mean high
    puts $clock_report [format "%-34s %8.1f %8.1f %8.1f" "$corner, $edge" $low $mean $high]
    dict set register_means $property $mean
    dict set spreads $corner [expr {$high - $low}]
}
dict for {corner spread} $spreads {
    puts $clock_report [format "%-34s %8.1f" "skew at $corner" $spread]
}
puts $clock_report ""

# Macro branch against the register mean
puts $clock_report [format "%-16s %-30s %-20s %-20s %8s %8s %8s %8s" macro tap trim buffer \
    SS "SS lead" FF "FF lead"]
dict for {inst branch} $branches {
    lassign $branch trim - buffer
    set iterms [dict get $macro_clock_pins $inst]
    set slow [macro_arrival $inst $iterms arrival_max_rise]
    set fast [macro_arrival $inst $iterms arrival_min_rise]
    puts $clock_report [format "%-16s %-30s %-20s %-20s %8.1f %8.1f %8.1f %8.1f" [$inst getName] \
        [[[$trim findITerm A] getNet] getName] [[$trim getMaster] getName] [[$buffer getMaster] getName] \
        $slow [expr {[dict get $register_means arrival_max_rise] - $slow}] \
        $fast [expr {[dict get $register_means arrival_min_rise] - $fast}]]
}
puts $clock_report ""

# Registers on port paths against the mean at both corners. The test
# controls are constant in functional mode and leave no port path.
set port_ends [concat \
    [get_fanout -flat -from [get_ports -quiet {in_* fill_* axi_* out_* scan_in* rst_n}] -endpoints_only] \
    [get_fanin -flat -to [all_outputs] -startpoints_only]]
set port_pins {}
foreach cell [lsort -unique [lmap pin $port_ends { get_full_name [get_cells -of_objects $pin] }]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
        lappend port_pins $pin
    }
}
foreach property {arrival_max_rise arrival_min_rise} {
    set mean [dict get $register_means $property]
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $port_pins {
        set offset [expr {[get_property $pin $property] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
            set worst_pin [get_full_name $pin]
        }
        if {abs($offset) > $port_skew_limit} {
            incr over
        }
    }
    puts $clock_report [format "%-34s %8.1f ps, %d of %d over %.1f, worst %s" "port registers from mean, $property" \
        $worst $over [llength $port_pins] $port_skew_limit $worst_pin]
}

# Clock-pin slew at the typical corner
lassign [clock_pin_slews $clock_slew_limit] worst_slew slow_pins
puts $clock_report [format "%-34s %8.1f ps, %d of %d over %.1f" "clock-pin slew at TT" $worst_slew [llength $slow_pins] \
    [llength $register_pins] $clock_slew_limit]
puts $clock_report [format "%-34s %8d" "trunk nets with double spacing" $trunk_nets]
close $clock_report

unset_case_analysis [get_ports test_mode]

report_clock_skew -setup -scenes $slow_corner -digits 1 >  $stage_dir/reports/skew.rpt
report_clock_skew -hold  -scenes $fast_corner -digits 1 >> $stage_dir/reports/skew.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 1 >> $stage_dir/reports/skew.rpt
}

# Cells and flavours
set cells 0
set slvt_cells 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    if {[regexp {^(clkbuf|clktrim|clkdrv|delaybuf)_} [$inst getName]]} {
        incr clock_buffers
    }
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]

set timing [open $stage_dir/reports/timing.rpt w]
puts $timing [format "%-28s %10s %10s" "" "before" "after"]
puts $timing [format "%-28s %10s %10s ps" "setup WNS ($slow_corner)" [dict get $before setup_wns] [scene_slack $slow_corner max]]
puts $timing [format "%-28s %10s %10s ps" "setup TNS ($slow_corner)" [dict get $before setup_tns] [scene_tns $slow_corner max]]
puts $timing [format "%-28s %10s %10s ps" "hold WNS ($fast_corner)"  [dict get $before hold_wns]  [scene_slack $fast_corner min]]
puts $timing [format "%-28s %10s %10s ps" "hold TNS ($fast_corner)"  [dict get $before hold_tns]  [scene_tns $fast_corner min]]
puts $timing ""
puts $timing [format "%-28s %10d" "standard cells" $cells]
puts $timing [format "%-28s %10d" "clock buffers" $clock_buffers]
puts $timing [format "%-28s %10d" "hold cells added" $hold_cells]
puts $timing [format "%-28s %10.1f %%" "SLVT share of cells" $slvt_share]
close $timing

report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/reports/paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -digits 1 >> $stage_dir/reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths.rpt

if {$slvt_share > $slvt_ceiling} {
    puts "WARNING: SLVT share [format %.1f $slvt_share]% is over the base's ceiling of $slvt_ceiling%"
}

# ============================================================================
# Macro lead check
# ============================================================================

# Each macro's lead at SS, from the register mean, lies within the window
# of its planned lead; the stage fails otherwise, after its reports are out.
set_case_analysis 0 [get_ports test_mode]
set lead_misses {}
dict for {inst iterms} $macro_clock_pins {
    set lead [expr {[dict get $register_means arrival_max_rise] - [macro_arrival $inst $iterms arrival_max_rise]}]
    if {abs($lead - $macro_clock_lead) > $macro_lead_window} {
        lappend lead_misses [format "%s %.1f ps" [$inst getName] $lead]
    }
}
unset_case_analysis [get_ports test_mode]
if {[llength $lead_misses]} {
    error "macro clock leads outside $macro_clock_lead +- $macro_lead_window ps at SS: [join $lead_misses {, }]"
}
