# ============================================================================
# clock_tree_probe.tcl
# Probe: clock tree figures of a routed database in functional mode
# ============================================================================

# Run in OpenROAD from the project's root with the database in PROBE_ODB and
# its SPEF in PROBE_SPEF; CLK_PERIOD_PS, if set, is read by the constraints.
# Prints the registers' mean clock arrival and spread (latest at SS,
# earliest at FF), each macro clock pin's lead on that mean, and the port
# registers' offsets from it. It reads the flow's SPEF, not the one that
# sign-off extracts, and the flow's constraints with test_mode at 0.

source flow/settings/common.tcl
suppress_message STA 1212
suppress_message STA 1140

set port_limit 15.0

define_corners $slow_corner $fast_corner
foreach corner [list $slow_corner $fast_corner] {
    foreach file [concat [dict get $liberty_files $corner] $macro_libs] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(PROBE_ODB)
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(PROBE_SPEF)
}
# The port budgets count from the mean arrival of the built tree, which the
# constraints measure with propagated clocks only when this is set.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]

set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == CLK"]
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && [$iterm getNet] ne "NULL" && [sta::is_clock $pin]} {
            lappend macro_pins $pin
        }
    }
}
if {[llength $macro_pins] != 16} {
    error "clock_tree_probe: found [llength $macro_pins] macro clock pins, expected 16"
}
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

puts "clock_tree_probe: $::env(PROBE_ODB), [llength $register_pins] register clock pins,\
[llength $macro_pins] macro clock pins, [llength $port_pins] port registers"
foreach {corner property} [list $slow_corner arrival_max_rise $fast_corner arrival_min_rise] {
    set values [lsort -real [lmap pin $register_pins { get_property $pin $property }]]
    if {[llength $values] == 0} {
        error "clock_tree_probe: no register arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-3s registers: mean %.1f ps, spread %.1f ps (%.1f to %.1f)" $corner $mean \
        [expr {[lindex $values end] - [lindex $values 0]}] [lindex $values 0] [lindex $values end]]
    set leads [lmap pin $macro_pins { expr {$mean - [get_property $pin $property]} }]
    puts [format "%-3s macro leads: %.1f to %.1f ps" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    set offsets [lmap pin $port_pins { expr {[get_property $pin $property] - $mean} }]
    set over [llength [lsearch -all -exact [lmap o $offsets { expr {abs($o) > $port_limit} }] 1]]
    puts [format "%-3s port registers: %.1f to %.1f ps from the mean, %d of %d over %.1f ps" $corner \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over [llength $port_pins] $port_limit]
}
