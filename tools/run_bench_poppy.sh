#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/tb/poppy}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SOURCES
design() {
  python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))' "$1"
}
PERIOD=$(design 'd["clocks"][0]["period_ns"]')
mkdir -p "$BUILD"
{
  echo -DFUNCTIONAL
  design '"\n".join(d["bench"]["files"] + d["files"])'
  for macro in core_behavioral_bm_bist 256x64_c2_bm_bist 256x48_c2_bm_bist 256x16_c2_bm_bist; do
    echo "$SRAM/RM_IHPSG13_1P_$macro.v"
  done
  echo "$CELLS/sg13g2_udp.v"
  echo "$CELLS/sg13g2_stdcell.v"
} > "$BUILD/files.f"

# RUNS
# A run is TOP:ARGUMENTS with commas for spaces. Without arguments every run of design.json is made,
# then the PAIRS harness, which sets the parameter by defparam, at 1, 2 and 3.
if [ $# -eq 0 ]; then
  set -- $(design '" ".join("mbaff_context_tb:" + a.replace(" ", ",") for a in d["bench"]["plusargs"])') \
    $(for pairs in 1 2 3; do
        echo mbaff_context_pairs_tb:-GPAIRS=$pairs,+test=narrow mbaff_context_pairs_tb:-GPAIRS=$pairs,+test=above_right
      done)
fi
failed=0
for run in "$@"; do
  top=${run%%:*}
  args=$(echo "${run#*:}" | tr ',' ' ')
  name=$(echo "$run" | tr -d '+' | tr ':' ',')
  status=0
  start=$(date +%s.%N)
  poppy sim -f "$BUILD/files.f" tests/mbaff_context_pairs_tb.sv --top "$top" --threads 1 --build-threads 2 \
    --seed 1 $args +period_ns=$PERIOD > "$BUILD/$name.log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(tail -1 "$BUILD/$name.log")
  printf '%-48s %6.2f s  %s\n' "$name" "$seconds" "$result"
  [ "$status" -eq 0 ] && [ "$result" = "BENCH PASS" ] || failed=1
done
exit $failed
