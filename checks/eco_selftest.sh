#!/bin/sh
set -u
base=$1
eco=$2
out=$3
shift 3
check="python3 checks/eco_check.py"
rm -rf "$out"
mkdir -p "$out/cases"

for file in "$base" "$eco"; do
    if [ ! -r "$file" ]; then
        echo "FAIL no DEF at $file"
        exit 1
    fi
done
$check "$base" "$eco" "$@" > "$out/good.txt" 2>&1
if ! grep -q '^ECO PASS ' "$out/good.txt"; then
    echo "FAIL the good layout does not pass, see $out/good.txt"
    exit 1
fi
if ! python3 tests/cases/eco_faults.py "$eco" "$out/cases" > "$out/cases.log" 2>&1; then
    echo "FAIL could not derive the cases, see $out/cases.log"
    exit 1
fi

. checks/expect.sh

expect moved_far 'moved 25\.[0-9]+ um, over' $check "$base" "$out/cases/moved_far.def" "$@"
expect added_many 'disturbed .*over [0-9.]+%' $check "$base" "$out/cases/added_many.def" "$@"
expect added_gate 'added as sg13g2_nand2_1, which is not a buffer' $check "$base" "$out/cases/added_gate.def" "$@"
expect function_changed 'another function' $check "$base" "$out/cases/function_changed.def" "$@"
expect cell_removed '1 cells removed' $check "$base" "$out/cases/cell_removed.def" "$@"
expect keepout_cell 'fault_buffer placed in the keep-out' $check "$base" "$out/cases/keepout_cell.def" "$@"
expect macro_moved 'macro \S+ changed' $check "$base" "$out/cases/macro_moved.def" "$@"
expect tree_cell_resized 'clock tree cell clkbuf_leaf_\S+ changed' \
    $check "$base" "$out/cases/tree_cell_resized.def" "$@"
expect clock_leaf 'clock net clknet_leaf_\S+ changed' $check "$base" "$out/cases/clock_leaf.def" "$@"
expect pin_moved 'pins changed' $check "$base" "$out/cases/pin_moved.def" "$@"
expect grid_changed 'specialnets changed' $check "$base" "$out/cases/grid_changed.def" "$@"
expect unparsed 'ECO FAIL input not read: component not read' $check "$base" "$out/cases/unparsed.def" "$@"
expect no_file 'ECO FAIL input not read: .*No such file' $check "$base" "$out/cases/none.def" "$@"

exit $((failures > 0))
