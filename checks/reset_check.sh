#!/bin/sh
set -u
out=$1
shift
models=${CELL_MODELS:?no cell models named}
simulate=${CHECK_SIMULATE:?no simulator named}
rm -rf "$out"
mkdir -p "$out"

for file in "$@" $models; do
  if [ ! -r "$file" ]; then
    echo "RESET FAIL no file $file"
    exit 1
  fi
done
{
  echo +define+FUNCTIONAL
  echo checks/reset_tb.sv
  for file in "$@" $models; do
    echo "$file"
  done
} > "$out/files.f"

status=0
$simulate "$out/reset.log" reset_tb "$out/files.f" || status=$?
grep '^RESET ' "$out/reset.log"
if [ $status -ne 0 ] || ! grep -q '^RESET PASS' "$out/reset.log" || grep -q '^RESET FAIL' "$out/reset.log"; then
  grep -q '^RESET ' "$out/reset.log" || tail -5 "$out/reset.log"
  echo "RESET FAIL see $out/reset.log (simulation exit $status)"
  exit 1
fi
