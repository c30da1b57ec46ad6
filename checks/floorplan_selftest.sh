#!/bin/sh
set -u
layout=$1
out=$2
check="openroad -exit -no_init checks/floorplan_check.tcl"
rm -rf "$out"
mkdir -p "$out"

if [ ! -r "$layout" ]; then
    echo "FAIL no DEF at $layout"
    exit 1
fi
if ! DEF=$layout $check > "$out/good.txt" 2>&1; then
    echo "FAIL good: the check fails on $layout, see $out/good.txt"
    exit 1
fi

# A case passes when the item fails with a line that the good layout does not give, and that line holds the
# pattern where one is named.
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
    if grep -qxF "$found" "$out/good.txt"; then
        echo "FAIL $name: $line reads as it does on the good layout"
        return 1
    fi
    if [ -n "${4:-}" ] && ! printf "%s\n" "$found" | grep -q -- "$4"; then
        echo "FAIL $name: $line does not say '$4'"
        return 1
    fi
    echo "PASS $name: $found"
}

# Faults planted in a copy of the layout, each CASE:ITEM:PATTERN
derived() {
    for case in "$@"; do
        fault=${case%%:*}
        item=${case#*:}
        pattern=""
        case $item in
            *:*) pattern=${item#*:}; item=${item%%:*} ;;
        esac
        if ! DEF=$layout FAULT=$fault OUT=$out/$fault.def openroad -exit -no_init tests/cases/floorplan_faults.tcl \
                > "$out/$fault.log" 2>&1; then
            echo "FAIL $fault: could not derive the case, see $out/$fault.log"
            failures=$((failures + 1))
            continue
        fi
        DEF=$out/$fault.def $check > "$out/$fault.txt" 2>&1
        expect "$fault" "$item" $? "$pattern" || failures=$((failures + 1))
    done
}

failures=0

# METAL CHANGE
# With a spare mapping, the layout is a metal change and the cases are its own: faults in the layout, and in copies
# of its mapping and chain list.
if [ -n "${SPARE_MAPPING:-}" ]; then
    mapping=$SPARE_MAPPING
    chains=${CHAIN_LIST:?no chain list named}
    derived "used_output_open:spare-cells:drives no load" "used_input_open:spare-cells:is open" \
            "used_flop_off_chain:spare-cells:on no chain" "used_flop_closed_gate:spare-cells:does not open" \
            "gate_closed:spare-cells:not on the tie-high" "holder_driving:spare-cells:is not open" \
            "unused_spare_wired:spare-cells:does not list" "revision_unlisted:revision-pairs:alone" \
            "used_enable_tied:scan-chains:test enables off scan_en"

    sed '0,/^spare /{/^spare /d}' "$mapping" > "$out/mapping_unlisted.map"
    free=$(grep -o 'spare_r[0-9]*_c[0-9]*_nor2_0' "$layout" | sort -u | while read -r name; do
        grep -q "^spare $name " "$mapping" || echo "$name"
    done | head -1)
    { cat "$mapping"; echo "spare $free sg13g2_nor2_1 u_extra"; } > "$out/mapping_unused.map"
    awk '$1 == "scan" && !done { $4 = ($4 + 1) % 16; done = 1 } { print }' "$mapping" > "$out/mapping_wrong_chain.map"
    for bit in 7 6 5 4 3 2 1 0; do
        if ! grep -qF "revision u_registers.revision_bits[$bit] " "$mapping"; then break; fi
    done
    { cat "$mapping"; echo "revision u_registers.revision_bits[$bit] sg13g2_tielo to sg13g2_tiehi"; } \
        > "$out/mapping_revision.map"
    for case in "mapping_unlisted:spare-cells:does not list" "mapping_unused:spare-cells:drives no load" \
                "mapping_wrong_chain:spare-cells:not on chain" "mapping_revision:revision-pairs:alone"; do
        name=${case%%:*}
        item=${case#*:}
        DEF=$layout SPARE_MAPPING=$out/$name.map $check > "$out/$name.txt" 2>&1
        expect "$name" "${item%%:*}" $? "${item#*:}" || failures=$((failures + 1))
    done

    chain=$(awk '$1 == "scan" { print $4; exit }' "$mapping")
    awk -v chain="$chain" '$2 == chain ":" { $3 = $3 - 1 } { print }' "$chains" > "$out/chain_list_short.list"
    DEF=$layout CHAIN_LIST=$out/chain_list_short.list $check > "$out/chain_list_short.txt" 2>&1
    expect chain_list_short scan-chains $? "the chain list" || failures=$((failures + 1))

    DEF=$layout SPARE_MAPPING=$out/none.txt $check > "$out/mapping_missing.txt" 2>&1
    expect mapping_missing read $? "no readable spare mapping" || failures=$((failures + 1))
    exit $((failures > 0))
fi

# PLACED LAYOUT
derived macro_turned:macro-orientation keepout_cell:keep-out-empty keepout_strap:keep-out-empty \
        keepout_wire:keep-out-empty keepout_open:keep-out-blockages utilization_high:utilization \
        pin_below_band:pin-sides pin_wrong_edge:pin-sides chain_broken:scan-chains chain_mixed:scan-chains \
        wire_above_metal5:routing-layers spare_in_channel:spare-cells spare_removed:spare-cells \
        spare_free_running:spare-cells spare_tied_enable:spare-cells gate_enable_tied:scan-chains \
        revision_apart:revision-pairs

DEF=$layout FLOW_SETTINGS=tests/cases/routing_above_metal5.mk $check > "$out/routing_above_metal5.txt" 2>&1
expect routing_above_metal5 routing-layers $? || failures=$((failures + 1))

DEF=tests/cases/floorplan_small.def $check > "$out/floorplan_small.txt" 2>&1
expect floorplan_small macro-orientation $? || failures=$((failures + 1))

exit $((failures > 0))
