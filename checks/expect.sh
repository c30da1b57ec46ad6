# A case passes when its check fails with the expected line, which the good input in $out/good.txt must not give.
# Sourced by the selftests, which set $out and read $failures at the end.
failures=0
expect() {
  name=$1
  pattern=$2
  shift 2
  status=0
  "$@" > "$out/$name.txt" 2>&1 || status=$?
  found=$(grep -E -m1 "$pattern" "$out/$name.txt")
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the check passed"
  elif [ -z "$found" ]; then
    echo "FAIL $name: no line like '$pattern', see $out/$name.txt"
  elif grep -q -E "$pattern" "$out/good.txt"; then
    echo "FAIL $name: the good input gives the same line"
  else
    echo "PASS $name: $found"
    return
  fi
  failures=$((failures + 1))
}
