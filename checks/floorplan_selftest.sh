#!/bin/sh
set -u
placed=$1
out=$2
check="openroad -exit -no_init checks/floorplan_check.tcl"
rm -rf "$out"
mkdir -p "$out"

if [ ! -r "$placed" ]; then
    echo "FAIL no placed DEF at $placed"
    exit 1
fi
DEF=$placed $check > "$out/placed.txt" 2>&1

expect() {
    name=$1
    line=$2
    if [ "$3" -eq 0 ]; then
        echo "FAIL $name: the check passed"
        return 1
    fi
    found=$(grep "^FAIL $line " "$out/$name.txt")
    if [ -z "$found" ]; then
        echo "FAIL $name: no failing $line line"
        return 1
    fi
    if grep -qxF "$found" "$out/placed.txt"; then
        echo "FAIL $name: $line reads as it does on the placed DEF"
        return 1
    fi
    echo "PASS $name: $found"
}

failures=0
for case in macro_turned:macro-orientation keepout_cell:keep-out-empty keepout_strap:keep-out-empty keepout_wire:keep-out-empty \
            keepout_open:keep-out-blockages utilization_high:utilization pin_below_band:pin-sides \
            pin_wrong_edge:pin-sides chain_broken:scan-chains chain_mixed:scan-chains \
            wire_above_metal5:routing-layers spare_in_channel:spare-cells spare_removed:spare-cells \
            spare_free_running:spare-cells spare_tied_enable:spare-cells gate_enable_tied:scan-chains \
            revision_apart:revision-pairs; do
    fault=${case%%:*}
    if ! DEF=$placed FAULT=$fault OUT=$out/$fault.def openroad -exit -no_init tests/cases/floorplan_faults.tcl \
            > "$out/$fault.log" 2>&1; then
        echo "FAIL $fault: could not derive the case, see $out/$fault.log"
        failures=$((failures + 1))
        continue
    fi
    DEF=$out/$fault.def $check > "$out/$fault.txt" 2>&1
    expect "$fault" "${case#*:}" $? || failures=$((failures + 1))
done

DEF=$placed FLOW_SETTINGS=tests/cases/routing_above_metal5.mk $check > "$out/routing_above_metal5.txt" 2>&1
expect routing_above_metal5 routing-layers $? || failures=$((failures + 1))

DEF=tests/cases/floorplan_small.def $check > "$out/floorplan_small.txt" 2>&1
expect floorplan_small macro-orientation $? || failures=$((failures + 1))

exit $((failures > 0))
