#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
BUILD=${BUILD:-build/tb/verilator}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SOURCES
# DESIGN names another design file, such as that of a patched copy under the build folder.
DESIGN=${DESIGN:-design.json}
design() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[2])); print(eval(sys.argv[1]))' "$1" "$DESIGN"
}
RTL=$(design '" ".join(d["files"])')
BENCH=$(design '" ".join(d["bench"]["files"])')
PERIOD=$(design 'd["clocks"][0]["period_ns"]')
MACROS=$(design '" ".join(d["macros"])')
MODELS="$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(for macro in $MACROS; do echo "$SRAM/$macro.v"; done)
        $CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# BUILD
mkdir -p "$BUILD"
verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  --x-initial unique --x-assign unique -DFUNCTIONAL --top-module mbaff_context_tb --Mdir "$BUILD/obj" -o simv \
  $BENCH $RTL $MODELS > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

# RUNS
# Arguments name runs, such as +test=random,+seed=2; without them every run of design.json is made.
# RANDOM_START=2 starts every register and memory at random, as the gate-level runs do.
if [ $# -eq 0 ]; then
  set -- $(design '" ".join(a.replace(" ", ",") for a in d["bench"]["plusargs"])')
fi
failed=0
for run in "$@"; do
  args=$(echo "$run" | tr ',' ' ')
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  "$BUILD/obj/simv" +verilator+rand+reset+${RANDOM_START:-0} $args +period_ns=$PERIOD > "$BUILD/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -v '^- ' "$BUILD/$name.log" | tail -1)
  printf '%-28s %6.2f s  %s\n' "$name" "$seconds" "$result"
  [ "$result" = "BENCH PASS" ] || failed=1
done
exit $failed
