# ============================================================================
# finish.tcl
# Fill, final database, GDS and sign-off figures of ape
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco.tcl]

set stage_dir $build_dir/final
file mkdir $stage_dir/reports

open_checkpoint closure
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc scene_slack {scene min_max} {
    sta::format_time [sta::worst_slack_scene [get_scenes $scene] $min_max] 1
}

proc scene_tns {scene min_max} {
    sta::format_time [sta::total_negative_slack_scene_cmd [get_scenes $scene] $min_max] 1
}

# ============================================================================
# Fill, database and GDS
# ============================================================================

# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires. Each flavour needs its own, for the implant layers.
eco_write_layout $stage_dir

# ============================================================================
# Picture
# ============================================================================

set die [$block getDieArea]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
gui::show [join [list \
    {gui::set_display_controls "Nets/Power" visible false} \
    {gui::set_display_controls "Nets/Ground" visible false} \
    {gui::set_display_controls "Instances/Physical/*" visible false} \
    [list save_image -area $die_box -width 1200 $stage_dir/reports/$design_name.png]] "\n"] false

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage_dir/$design_name.spef
foreach corner $corners {
    read_spef -corner $corner $stage_dir/$design_name.spef
}

# Port budgets count from the built tree's mean arrival, measured here on
# routed parasitics as sign-off measures it
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Timing and clock figures
# ============================================================================

set cells 0
set slvt_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
}

# Clock figures in functional mode
set_case_analysis 0 [get_ports test_mode]
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set late  [lsort -real [lmap pin $register_pins { get_property $pin arrival_max_rise }]]
set early [lsort -real [lmap pin $register_pins { get_property $pin arrival_min_rise }]]
set worst_slew [lindex [clock_pin_slews inf] 0]
# Registers on port paths against the mean, latest at the slow corner
set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
set port_ends [concat \
    [get_fanout -flat -from [get_ports -quiet {in_* fill_* axi_* out_* scan_in* rst_n}] -endpoints_only] \
    [get_fanin -flat -to [all_outputs] -startpoints_only]]
set port_offset 0.0
foreach cell [lsort -unique [lmap pin $port_ends { get_full_name [get_cells -of_objects $pin] }]] {
    set pin [get_pins -quiet $cell/CLK]
    if {$pin ne ""} {
        set port_offset [expr {max($port_offset, abs([get_property $pin arrival_max_rise] - $mean))}]
    }
}
unset_case_analysis [get_ports test_mode]

set summary [open $stage_dir/reports/final.rpt w]
puts $summary [format "%-34s %10s ps" "setup WNS ($slow_corner)" [scene_slack $slow_corner max]]
puts $summary [format "%-34s %10s ps" "setup TNS ($slow_corner)" [scene_tns $slow_corner max]]
puts $summary [format "%-34s %10s ps" "hold WNS ($fast_corner)"  [scene_slack $fast_corner min]]
puts $summary [format "%-34s %10s ps" "hold TNS ($fast_corner)"  [scene_tns $fast_corner min]]
puts $summary [format "%-34s %10s ps" "hold WNS ($slow_corner)"  [scene_slack $slow_corner min]]
puts $summary [format "%-34s %10.1f ps" "clock latency, mean ($slow_corner)" $mean]
puts $summary [format "%-34s %10.1f ps" "clock skew ($slow_corner)" [expr {[lindex $late end] - [lindex $late 0]}]]
puts $summary [format "%-34s %10.1f ps" "clock skew ($fast_corner)" [expr {[lindex $early end] - [lindex $early 0]}]]
puts $summary [format "%-34s %10.1f ps" "port registers from mean ($slow_corner)" $port_offset]
puts $summary [format "%-34s %10.1f ps" "clock-pin slew at TT" $worst_slew]
puts $summary [format "%-34s %10d" "standard cells" $cells]
puts $summary [format "%-34s %10.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-34s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/reports/paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -digits 1 >> $stage_dir/reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths.rpt
report_clock_skew -setup -scenes $slow_corner -digits 1 > $stage_dir/reports/skew.rpt
report_clock_skew -hold  -scenes $fast_corner -digits 1 >> $stage_dir/reports/skew.rpt

# ============================================================================
# Static drop
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_pdnsim_source_settings -bump_dx [expr {int($bump_pitch)}] -bump_dy [expr {int($bump_pitch)}] \
    -bump_size [expr {int($bump_pad)}]
report_power -scene $slow_corner > $stage_dir/reports/power.rpt
foreach net {VDD VSS} {
    tee -file $stage_dir/reports/power.rpt -append -quiet \
        [list analyze_power_grid -net $net -corner $slow_corner -source_type BUMPS]
}

# ============================================================================
# Setup slack histogram
# ============================================================================

set path_ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $histogram_top]
set counts {}
foreach path_end $path_ends {
    set slack [expr {[$path_end slack] * 1e12}]
    dict incr counts [expr {int(floor($slack / $histogram_bin))}]
}
set histogram [open $stage_dir/reports/slack_histogram.rpt w]
puts $histogram "Setup slack at $slow_corner on extracted parasitics, one line for each $histogram_bin ps"
puts $histogram [format "%10s %10s %8s" "from ps" "to ps" endpoints]
foreach bin [lsort -integer [dict keys $counts]] {
    puts $histogram [format "%10.0f %10.0f %8d" [expr {$bin * $histogram_bin}] [expr {($bin + 1) * $histogram_bin}] \
        [dict get $counts $bin]]
}
close $histogram

# ============================================================================
# Repair trial at the revision's period
# ============================================================================

# On this session's copy only, which is never saved: the constraints at
# 0.909 ns and a plain repair, counting the instances that an ECO would
# touch against the revision's bound of 5%. Buffering and buffer removal
# stop the resizer on a routed database (a crash in its net rebuffering),
# so the trial sizes, swaps flavours and clones only, and hold repair
# inserts its own buffers.
set ::env(CLK_PERIOD_PS) $eco_period
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

proc instance_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            dict set masters [$inst getName] [$master getName]
        }
    }
    return $masters
}

# Added, changed and removed instances against an earlier snapshot
proc touched_since {before} {
    set after [instance_masters]
    set added 0
    set changed 0
    dict for {name master} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $master} {
            incr changed
        }
    }
    set removed 0
    dict for {name master} $before {
        if {![dict exists $after $name]} {
            incr removed
        }
    }
    list $added $changed $removed
}

remove_fillers
global_route -start_incremental
set base_masters [instance_masters]
set trial_before [list [scene_slack $slow_corner max] [scene_tns $slow_corner max] [scene_slack $fast_corner min]]

repair_timing -setup -skip_buffering -skip_buffer_removal -verbose
set setup_touched [touched_since $base_masters]
set trial_setup [list [scene_slack $slow_corner max] [scene_tns $slow_corner max] [scene_slack $fast_corner min]]

repair_timing -hold -hold_margin $cts_hold_margin -verbose
set all_touched [touched_since $base_masters]
global_route -end_incremental

set instances [dict size $base_masters]
set trial [open $stage_dir/reports/eco_trial.rpt w]
puts $trial "Repair trial at $eco_period ps on extracted parasitics, not saved"
puts $trial [format "%-28s %10s %10s %10s" "" base "setup" "and hold"]
puts $trial [format "%-28s %10s %10s %10s ps" "setup WNS ($slow_corner)" [lindex $trial_before 0] [lindex $trial_setup 0] [scene_slack $slow_corner max]]
puts $trial [format "%-28s %10s %10s %10s ps" "setup TNS ($slow_corner)" [lindex $trial_before 1] [lindex $trial_setup 1] [scene_tns $slow_corner max]]
puts $trial [format "%-28s %10s %10s %10s ps" "hold WNS ($fast_corner)"  [lindex $trial_before 2] [lindex $trial_setup 2] [scene_slack $fast_corner min]]
puts $trial ""
puts $trial [format "%-28s %10d" "instances, no fill or taps" $instances]
foreach {label counts} [list "after setup repair" $setup_touched "after hold repair" $all_touched] {
    lassign $counts added changed removed
    set touched [expr {$added + $changed + $removed}]
    puts $trial [format "%-28s %6d added, %6d resized or swapped, %4d removed, %6d touched (%.2f%%, bound 5%%)" \
        $label $added $changed $removed $touched [expr {100.0 * $touched / $instances}]]
}
close $trial
