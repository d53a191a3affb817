# ============================================================================
# shift_hold_path.tcl
# Probe: shift-mode hold at FF into the scan inputs of registers behind a gate
# ============================================================================

# Run in OpenROAD from the project's root with the database in PROBE_ODB and
# its SPEF in PROBE_SPEF; CLK_PERIOD_PS, if set, is read by the constraints.
# The registers behind a gate are found in the netlist: from each clock
# gate's GCLK through buffers and inverters to register clock pins. The
# probe reads the flow's SPEF, not the one that sign-off extracts.

source flow/settings/common.tcl
suppress_message STA 1212
suppress_message STA 1140

define_corners $fast_corner
foreach file [concat [dict get $liberty_files $fast_corner] $macro_libs] {
    read_liberty $file
}
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
# The port budgets count from the mean arrival of the built tree, which the
# constraints measure with propagated clocks only when this is set.
set ::clock_tree_built 1
read_sdc constraints/ape_shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set gated {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set before [llength $gated]
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gated [$load getName]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    puts [format "  %-44s %5d registers" [$inst getName] [expr {[llength $gated] - $before}]]
}
puts "shift_hold_path: $::env(PROBE_ODB), $gates clock gates, [llength $gated] registers behind them"

set pins {}
foreach name $gated {
    # odb names carry the netlist's escapes, which get_pins reads as such
    lappend pins [get_pins $name/SI]
}
report_checks -path_delay min -to $pins -format full_clock_expanded -digits 1
report_checks -path_delay max -to $pins -format end -digits 1
