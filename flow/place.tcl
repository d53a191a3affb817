# ============================================================================
# place.tcl
# Taps, placement, scan insertion and repair of ape
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set stage_dir $build_dir/place
file mkdir $stage_dir/reports

open_checkpoint pdn

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Taps and ties
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

repair_tie_fanout [join $tie_high_cell /]
repair_tie_fanout [join $tie_low_cell /]
global_connect

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# ============================================================================
# Scan
# ============================================================================

source [file join [file dirname [info script]] scan.tcl]

set chains_report [open $stage_dir/reports/scan_chains.rpt w]
foreach entry $scan_report {
    lassign $entry chain length first last
    puts $chains_report [format "chain %2d  %5d flops  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
        $chain $length $chain $first $last $chain]
}
puts $chains_report [format "ports added to the netlist: %s" \
    [expr {[llength $scan_ports_added] ? $scan_ports_added : "none"}]]
puts $chains_report ""
for {set i 0} {$i < $scan_chains} {incr i} {
    puts $chains_report "chain $i"
    foreach name $scan_order($i) {
        puts $chains_report "    $name"
    }
}
close $chains_report

global_connect

# ============================================================================
# Repair and legalisation
# ============================================================================

estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
mirror_cells $block $mirror_max_pins
check_placement -verbose
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement

proc scene_slack {scene min_max} {
    sta::format_time [sta::worst_slack_scene [get_scenes $scene] $min_max] 1
}

proc scene_tns {scene min_max} {
    sta::format_time [sta::total_negative_slack_scene_cmd [get_scenes $scene] $min_max] 1
}

# Slack at the slow corner for setup and the fast corner for hold
set timing [open $stage_dir/reports/timing.rpt w]
puts $timing [format "%-24s %10s ps" "setup WNS ($slow_corner)" [scene_slack $slow_corner max]]
puts $timing [format "%-24s %10s ps" "setup TNS ($slow_corner)" [scene_tns $slow_corner max]]
puts $timing [format "%-24s %10s ps" "hold WNS ($fast_corner)"  [scene_slack $fast_corner min]]
puts $timing [format "%-24s %10s ps" "hold TNS ($fast_corner)"  [scene_tns $fast_corner min]]
puts $timing ""

# Worst paths with their logic depth, one an endpoint, all of them and then
# those between registers alone
proc write_paths {channel title path_ends} {
    puts $channel $title
    puts $channel [format "%8s %5s  %-56s %s" slack depth startpoint endpoint]
    foreach path_end $path_ends {
        set path  [$path_end path]
        set start [[$path start_path] pin]
        set pins  [$path pins]
        set depth 0
        foreach pin [lrange $pins 0 [lsearch -exact $pins $start]] {
            if {[$pin is_driver] && ![$pin is_top_level_port] && [$pin instance] ne [$start instance]} {
                incr depth
            }
        }
        puts $channel [format "%8s %5d  %-56s %s" [sta::format_time [$path_end slack] 1] $depth \
            [get_full_name $start] [get_full_name [$path_end pin]]]
    }
    puts $channel ""
}

write_paths $timing "All paths" [find_timing_paths -path_delay max -scenes $slow_corner \
    -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
write_paths $timing "Register to register" [find_timing_paths -path_delay max -scenes $slow_corner \
    -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
close $timing

report_checks -path_delay max -scenes $slow_corner -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $stage_dir/reports/paths.rpt
report_checks -path_delay min -scenes $fast_corner -group_path_count 5 -digits 1 >> $stage_dir/reports/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/reports/paths.rpt

# ============================================================================
# Utilisation and flavours
# ============================================================================

proc box_um {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

proc inst_area {inst} {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    expr {($urx - $llx) * ($ury - $lly)}
}

lassign [box_um [$block getCoreArea]] core_llx core_lly core_urx core_ury
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

set cell_area 0.0
set tap_area  0.0
set macro_area 0.0
set cells 0
set slvt_cells 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [inst_area $inst]}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + [inst_area $inst]}]
    } else {
        set cell_area [expr {$cell_area + [inst_area $inst]}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt_cells
        }
        if {[string match SDFH* [$master getName]]} {
            incr flops
        }
    }
}

set summary [open $stage_dir/reports/utilisation.rpt w]
puts $summary [format "%-32s %10d" "standard cells" $cells]
puts $summary [format "%-32s %10d" "scan flops" $flops]
puts $summary [format "%-32s %10.1f um2" "standard-cell area" $cell_area]
puts $summary [format "%-32s %10.1f um2" "tap area" $tap_area]
puts $summary [format "%-32s %10.1f um2" "macro area" $macro_area]
puts $summary [format "%-32s %10.1f um2" "core area" $core_area]
puts $summary [format "%-32s %10.1f %%" "utilisation" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "%-32s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt_cells / $cells}]]
close $summary

# ============================================================================
# Density by region
# ============================================================================

# Regions of the plan, from the placed macros: the fill strip and the two
# lane channels in the macro block, the ingress and survivor parts of the
# band above it, the fetch unit and K buffer row in the north-east, and the
# refine and egress strip east of the macro block.
proc macro_box {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set found [box_um [$inst getBBox]]
        }
    }
    return $found
}

lassign [macro_box u_kp_a0.*] column1_llx - column1_urx block_ury
lassign [macro_box u_kp_a1.*] column2_llx - column2_urx -
lassign [macro_box u_kp_a2.*] column3_llx - column3_urx -
lassign [macro_box u_kp_a3.*] column4_llx - block_urx -
lassign [macro_box u_kbuf0.*] kbuf_llx - - -

set regions [dict create \
    fill_strip   [list $core_llx    $core_lly $column1_llx $block_ury] \
    lane0        [list $column1_urx $core_lly $column2_llx $block_ury] \
    lane1        [list $column3_urx $core_lly $column4_llx $block_ury] \
    refine_east  [list $block_urx   $core_lly $core_urx    $block_ury] \
    ingress      [list $core_llx    $block_ury $column2_llx $core_ury] \
    survivor     [list $column2_llx $block_ury [expr {$kbuf_llx - $kbuf_channel}] $core_ury] \
    fetch_kbuf   [list [expr {$kbuf_llx - $kbuf_channel}] $block_ury $core_urx $core_ury]]

proc region_of {regions x y} {
    dict for {name box} $regions {
        lassign $box llx lly urx ury
        if {$x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
            return $name
        }
    }
    return other
}

proc overlap {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    set width  [expr {min($aurx, $burx) - max($allx, $bllx)}]
    set height [expr {min($aury, $bury) - max($ally, $blly)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

dict for {name box} $regions {
    dict set region_cells $name 0.0
    lassign $box llx lly urx ury
    set free [expr {($urx - $llx) * ($ury - $lly)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set free [expr {$free - [overlap $box [box_um [$inst getBBox]]]}]
        }
    }
    dict set region_free $name $free
}
dict set region_cells other 0.0

# Units by their registers' names
set unit_counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    lassign [box_um [$inst getBBox]] llx lly urx ury
    set region [region_of $regions [expr {($llx + $urx) / 2}] [expr {($lly + $ury) / 2}]]
    dict set region_cells $region [expr {[dict get $region_cells $region] + ($urx - $llx) * ($ury - $lly)}]
    if {[string match SDFH* [$master getName]]} {
        set unit [lindex [split [string map {\\ ""} [$inst getName]] {.[$}] 0]
        dict incr unit_counts "$unit $region"
        dict incr unit_counts "$unit total"
    }
}

set density [open $stage_dir/reports/density.rpt w]
puts $density [format "%-12s %28s %10s %10s %8s" region box cells_um2 free_um2 density]
dict for {name box} $regions {
    set free [dict get $region_free $name]
    puts $density [format "%-12s %28s %10.1f %10.1f %7.1f%%" $name [join [lmap v $box { format %.1f $v }] " "] \
        [dict get $region_cells $name] $free [expr {100.0 * [dict get $region_cells $name] / $free}]]
}
puts $density [format "%-12s %28s %10.1f" other "" [dict get $region_cells other]]
puts $density ""

set columns [concat [dict keys $regions] other]
puts $density [format "%-20s %7s %s" unit flops [join [lmap name $columns { format %12s $name }] ""]]
set units [lsort -unique [lmap key [dict keys $unit_counts] { lindex $key 0 }]]
foreach unit $units {
    set line [format "%-20s %7d " $unit [dict get $unit_counts "$unit total"]]
    foreach name $columns {
        append line [format %12s [expr {[dict exists $unit_counts "$unit $name"] ? [dict get $unit_counts "$unit $name"] : ""}]]
    }
    puts $density $line
}
close $density

# ============================================================================
# Static drop estimate
# ============================================================================

# Power from the timer's default activity, supply from bumps on M9. The
# platform gives M8 and M9 no resistance, which stops the analysis.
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
# Stage checks
# ============================================================================

# Every supply pin on a supply net, and each net in one piece after the taps,
# ties, buffers and scan flops that this stage added
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected] > 0} {
    error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/reports/grid_$net.rpt
}

# Macros inside the core, on the manufacturing grid and clear of each other
set core [[ord::get_db_block] getCoreArea]
set grid [expr {int([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$macro getName] lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        error "macro [$macro getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
            [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            error "macros [$macro getName] and [$other getName] overlap"
        }
    }
}

save_checkpoint place
