#!/bin/sh
set -u
database=$1
constraints=$2
out=$3
shift 3
rm -rf "$out"
mkdir -p "$out"

for file in "$database" "$constraints"; do
  if [ ! -r "$file" ]; then
    echo "CLOCKS FAIL no file $file"
    exit 1
  fi
done

# Each corner is read in a session of its own, with the functional mode's case analysis.
failed=0
for corner in "$@"; do
  case $corner in
    slow) libraries=$SLOW_LIBS ;;
    fast) libraries=$FAST_LIBS ;;
    *) echo "CLOCKS FAIL no corner $corner"; exit 1 ;;
  esac
  status=0
  SIGNOFF_MODE=func CORNER=$corner CORNER_LIBS="$libraries" INPUT_DB=$database SDC_FILE=$constraints \
    SPEF=$out/$corner.spef timeout "${CHECK_TIMEOUT:-300}" $CHECK_LAYOUT flow/clock_report.tcl > "$out/$corner.log" 2>&1 \
    || status=$?
  sed -n '/^corner /,$p' "$out/$corner.log" | grep -v '^\['
  if [ $status -ne 0 ] || ! grep -q "^CLOCKS PASS $corner" "$out/$corner.log"; then
    grep -q '^CLOCKS ' "$out/$corner.log" || tail -5 "$out/$corner.log"
    echo "CLOCKS FAIL $corner exit $status, see $out/$corner.log"
    failed=1
  fi
done
exit $failed
