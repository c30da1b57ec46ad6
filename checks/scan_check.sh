#!/bin/sh
set -u
netlist=$1
stitch_log=$2
out=$3
models=${CELL_MODELS:?no cell models named}
simulate=${CHECK_SIMULATE:?no simulator named}
rm -rf "$out"
mkdir -p "$out"

for file in "$netlist" "$stitch_log" $models; do
  if [ ! -r "$file" ]; then
    echo "SCAN FAIL no file $file"
    exit 1
  fi
done

# The stitch writes one line for each chain, such as "chain 3: 514 flops".
lengths=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops$/+length_\1=\2/p' "$stitch_log")
{
  echo +define+FUNCTIONAL
  echo checks/scan_shift_tb.sv
  echo "$netlist"
  for model in $models; do
    echo "$model"
  done
} > "$out/files.f"

status=0
$simulate "$out/scan.log" scan_shift_tb "$out/files.f" $lengths || status=$?
grep -E '^(chain  length| +[0-9]+  |SCAN )' "$out/scan.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/scan.log" || grep -q '^SCAN FAIL' "$out/scan.log"; then
  grep -q '^SCAN ' "$out/scan.log" || tail -5 "$out/scan.log"
  echo "SCAN FAIL see $out/scan.log (simulation exit $status)"
  exit 1
fi
