# ============================================================================
# clocked_registers.tcl
# Registers and macros that the timer finds without a clock in one mode
# ============================================================================

# Run in OpenROAD with the database in CHECK_ODB and the mode's constraints in
# CHECK_SDC; CHECK_MODE names the mode in the verdict line
# (scripts/clocked_registers.sh runs both modes). CLK_PERIOD_PS, if
# set, is read by the constraints as in the sign-off. A register counts as
# clocked when its clock pin has a rising and a falling arrival after the
# mode's case analysis: an arc that the case analysis disables, such as a
# clock gate's CLK to GCLK under a constant test enable, leaves the pins
# behind it without the rising one.

source [file join [file dirname [info script]] .. flow settings common.tcl]

foreach name {CHECK_ODB CHECK_SDC CHECK_MODE} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set mode $::env(CHECK_MODE)

# One corner is enough: whether a pin has a clock does not depend on delays.
suppress_message STA 1212
suppress_message STA 1140
define_corners $slow_corner
foreach file [concat [dict get $liberty_files $slow_corner] $macro_libs] {
    read_liberty $file
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
sta::find_timing
puts "clocked_registers: $::env(CHECK_ODB), mode $mode, $::env(CHECK_SDC)"

# Clock pins of every register, and of every macro
set pins [all_registers -clock_pins]
set register_pins [llength $pins]
set macro_pins 0
foreach macro $macro_names {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $macro"] -filter "name == clk || name == rclk || name == wclk"] {
        lappend pins $pin
        incr macro_pins
    }
}
if {$register_pins == 0 || $macro_pins == 0} {
    puts "CHECK clocked-$mode FAIL: $register_pins register and $macro_pins macro clock pins found"
    exit 1
}

set unclocked {}
foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        puts "CHECK clocked-$mode FAIL: arrival at [get_full_name $pin] read as '$rise' and '$fall'"
        exit 1
    }
    if {$rise <= -1e30 || $fall <= -1e30} {
        lappend unclocked [get_full_name $pin]
    }
}

puts [format "  %-10s %6d register clock pins, %d macro clock pins" all $register_pins $macro_pins]
puts [format "  %-10s %6d" unclocked [llength $unclocked]]
foreach name [lrange [lsort $unclocked] 0 9] {
    puts "    $name"
}
puts "FIGURE unclocked_${mode} [llength $unclocked]"

if {[llength $unclocked]} {
    puts "CHECK clocked-$mode FAIL: [llength $unclocked] of [llength $pins] clock pins have no clock"
    exit 1
}
puts "CHECK clocked-$mode PASS: all [llength $pins] clock pins have a clock"
