#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
CASES=${CASES:-tests/cases/rev12_mutants.txt}
SOURCE=${SOURCE:-build/mbaff_context_rev12/source}
SOURCE_TARGET=${SOURCE_TARGET:-rev12-source}
WORK=${WORK:-build/rev12_mutants}
JOBS=${JOBS:-2}
TAB=$(printf '\t')

if ! grep -q -v -e '^#' -e '^$' "$CASES"; then
  echo "no mutants in $CASES"
  exit 1
fi

# PATCHED COPY
make -s "$SOURCE_TARGET"
rm -rf "$WORK"
mkdir -p "$WORK"

# A copy of the patched source whose design file names its own files
copy_source() {
  cp -r "$SOURCE" "$WORK/$1"
  python3 -c 'import json, sys; \
    path, old, new = sys.argv[1:]; text = open(path).read(); \
    open(path, "w").write(text.replace(old + "/", new + "/"))' "$WORK/$1/design.json" "$SOURCE" "$WORK/$1"
}

# Builds and runs the copy; the verdict goes to NAME.result
run_copy() {
  if DESIGN="$WORK/$1/design.json" BUILD="$WORK/$1/sim" tests/run_bench.sh > "$WORK/$1.log" 2>&1; then
    echo pass > "$WORK/$1.result"
  elif [ -x "$WORK/$1/sim/obj/simv" ]; then
    echo fail > "$WORK/$1.result"
  else
    echo "no build" > "$WORK/$1.result"
  fi
}

# MUTANTS
# Each line of CASES holds a name, a file of the copy and a sed expression, separated by tabs. JOBS copies
# build at a time, each with two compile jobs.
names=""
copy_source unmutated
run_copy unmutated &
running=1
while IFS="$TAB" read -r name file expression; do
  case "$name" in ''|'#'*) continue ;; esac
  copy_source "$name"
  sed -i -e "$expression" "$WORK/$name/$file"
  names="$names $name"
  if cmp -s "$SOURCE/$file" "$WORK/$name/$file"; then
    echo "unchanged" > "$WORK/$name.result"
    continue
  fi
  if [ "$running" -ge "$JOBS" ]; then
    wait
    running=0
  fi
  run_copy "$name" &
  running=$((running + 1))
done < "$CASES"
wait

# VERDICTS
# A mutant that changes nothing, does not build or survives fails the check, as does the copy itself failing.
status=0
result=$(cat "$WORK/unmutated.result")
printf '%-26s %s\n' unmutated "$result"
[ "$result" = pass ] || status=1
for name in $names; do
  result=$(cat "$WORK/$name.result")
  case "$result" in
    fail) verdict="caught by $(grep -c -v 'BENCH PASS$' "$WORK/$name.log") run(s)" ;;
    pass) verdict="SURVIVED"; status=1 ;;
    *) verdict="ERROR: $result"; status=1 ;;
  esac
  printf '%-26s %s\n' "$name" "$verdict"
done
exit $status
