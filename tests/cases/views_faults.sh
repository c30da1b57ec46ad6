#!/bin/sh
set -u
build=$1
out=$2
top=mbaff_context
rm -rf "$out"
mkdir -p "$out"

python3 checks/views_check.py "$build/views" "$build/final.def" 7.8 > "$out/good.txt" 2>&1 || {
  echo "FAIL good: the check fails on the built views, see $out/good.txt"
  exit 1
}

# FAULTY COPIES
# Each case starts from hard links to the built views, and a changed file is written anew, never in place.
copy() {
  mkdir -p "$out/$1"
  cp -l "$build"/views/* "$out/$1/"
}

copy truncated
lines=$(wc -l < "$build/views/${top}_slow.lib")
rm "$out/truncated/${top}_slow.lib"
head -n $((lines / 2)) "$build/views/${top}_slow.lib" > "$out/truncated/${top}_slow.lib"

# The slow model under the fast model's name and conditions, as a session with several corners would write it.
copy slow_as_fast
rm "$out/slow_as_fast/${top}_fast.lib"
sed -e "s/^library (${top}_slow)/library (${top}_fast)/" -e 's/nom_temperature : 125.0;/nom_temperature : -40.0;/' \
  -e 's/nom_voltage : 1.08;/nom_voltage : 1.32;/' "$build/views/${top}_slow.lib" > "$out/slow_as_fast/${top}_fast.lib"

copy lost_pin
rm "$out/lost_pin/$top.lef"
sed '/^  PIN vector_rsp_data\[5\]$/,/^  END vector_rsp_data\[5\]$/d' "$build/views/$top.lef" > "$out/lost_pin/$top.lef"

copy closed_keepout
rm "$out/closed_keepout/$top.lef"
sed 's/^  OBS$/  OBS\n    LAYER Metal3 ;\n     RECT  0 0 2009.76 1508.22 ;/' "$build/views/$top.lef" \
  > "$out/closed_keepout/$top.lef"

copy no_shift
rm "$out/no_shift/${top}_shift.sdc"

# CASES
. checks/expect.sh
views_check() {
  python3 checks/views_check.py "$out/$1" "$build/final.def" "$2"
}

expect truncated "^FAIL ${top}_slow.lib: .*unbalanced braces" views_check truncated 7.8
expect slow_as_fast '^FAIL corners: ' views_check slow_as_fast 7.8
expect lost_pin "^FAIL $top.lef: no pin vector_rsp_data\[5\]" views_check lost_pin 7.8
expect closed_keepout "^FAIL $top.lef: Metal3 closed at [0-9]+ points in the keep-out" views_check closed_keepout 7.8
expect no_shift "^FAIL ${top}_shift.sdc: missing or empty" views_check no_shift 7.8
cp -al "$build/views" "$out/wrong_period"
expect wrong_period "^FAIL ${top}_func.sdc: clocks clk 7.80 ns" views_check wrong_period 7.5
exit $((failures > 0))
