#!/bin/sh
# ============================================================================
# clocked_registers.sh
# Clocked-register check of one database in both sign-off modes
# ============================================================================

# Usage: scripts/clocked_registers.sh ODB [PERIOD_PS]
# Runs scripts/clocked_registers.tcl once for each mode with the sign-off
# constraints of that mode, and passes only when both modes pass. PERIOD_PS,
# if given, is passed to the constraints as CLK_PERIOD_PS.

odb=$1
period=$2
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
    echo "CHECK clocked FAIL: no database '$odb'"
    exit 1
fi
if [ -n "$period" ]; then
    export CLK_PERIOD_PS=$period
fi

status=0
for mode in func shift; do
    output=$(CHECK_ODB=$odb CHECK_SDC=constraints/ape_$mode.sdc CHECK_MODE=$mode \
        timeout 1800 openroad -threads 1 -no_init -no_splash -exit scripts/clocked_registers.tcl 2>&1)
    result=$?
    echo "$output"
    if [ $result -ne 0 ] || ! echo "$output" | grep -q "^CHECK clocked-$mode PASS"; then
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "CHECK clocked FAIL: a mode has registers without a clock, or its run stopped"
    exit 1
fi
echo "CHECK clocked PASS: every register and macro clock pin has a clock in modes func and shift"
