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

# A hole of 5 x 5 um in the Metal2 obstruction over the keep-out.
copy open_keepout
rm "$out/open_keepout/$top.lef"
awk '/^  SIZE / { width = $2; height = $4 }
  /^  OBS$/ { obstructions = 1 }
  obstructions && /^    LAYER / {
    print
    hole = ($2 == "Metal2")
    if (hole) {
      printf "     RECT  0 0 1300 %s ;\n     RECT  1305 0 %s %s ;\n", height, width, height
      printf "     RECT  1300 0 1305 700 ;\n     RECT  1300 705 1305 %s ;\n", height
    }
    next
  }
  obstructions && hole && /RECT/ { next }
  { print }' "$build/views/$top.lef" > "$out/open_keepout/$top.lef"

copy no_typ
rm "$out/no_typ/${top}_typ.lib"

# One cell of another drive, as in a netlist of the other revision.
copy resized
rm "$out/resized/$top.v"
sed -E '0,/^( *)sg13g2_inv_2 /s//\1sg13g2_inv_4 /' "$build/views/$top.v" > "$out/resized/$top.v"

copy lost_net
rm "$out/lost_net/${top}_typ.spef"
awk '/^\*D_NET / && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
  "$build/views/${top}_typ.spef" > "$out/lost_net/${top}_typ.spef"

# The fast extraction under the slow name, as from a corner mixed up in the copy.
copy swapped_corners
rm "$out/swapped_corners/${top}_slow.spef"
cp "$build/views/${top}_fast.spef" "$out/swapped_corners/${top}_slow.spef"

# One east input given the west ports' share.
copy wrong_budget
rm "$out/wrong_budget/${top}_func.sdc"
sed '0,/^set_input_delay 3.1200 /s//set_input_delay 3.9000 /' "$build/views/${top}_func.sdc" \
  > "$out/wrong_budget/${top}_func.sdc"

copy no_shift
rm "$out/no_shift/${top}_shift.sdc"

# A shift mode that holds scan_en, which would leave its tree untimed.
copy held_enable
rm "$out/held_enable/${top}_shift.sdc"
{ cat "$build/views/${top}_shift.sdc"; echo 'set_case_analysis 1 [get_ports {scan_en}]'; } \
  > "$out/held_enable/${top}_shift.sdc"

# CASES
. checks/expect.sh
views_check() {
  python3 checks/views_check.py "$out/$1" "$build/final.def" "$2"
}

expect truncated "^FAIL ${top}_slow.lib: .*unbalanced braces" views_check truncated 7.8
expect slow_as_fast '^FAIL corners: ' views_check slow_as_fast 7.8
expect lost_pin "^FAIL $top.lef: no pin vector_rsp_data\[5\]" views_check lost_pin 7.8
expect open_keepout "^FAIL $top.lef: Metal2 open over 25.00 um2 of the keep-out" views_check open_keepout 7.8
expect no_typ "^FAIL ${top}_typ.lib: missing or empty" views_check no_typ 7.8
expect resized "^FAIL $top.v: .*1 cells of another master" views_check resized 7.8
expect lost_net "^FAIL ${top}_typ.spef: .* 1 of the layout's [0-9]+ routed nets missing" views_check lost_net 7.8
expect swapped_corners "^FAIL parasitics: .*not falling from slow to fast" views_check swapped_corners 7.8
expect wrong_budget "^FAIL ${top}_func.sdc: .*1 off their share" views_check wrong_budget 7.8
expect no_shift "^FAIL ${top}_shift.sdc: missing or empty" views_check no_shift 7.8
expect held_enable "^FAIL ${top}_shift.sdc: .*scan_en held at 1" views_check held_enable 7.8
cp -al "$build/views" "$out/wrong_period"
expect wrong_period "^FAIL ${top}_func.sdc: clocks clk 7.80 ns" views_check wrong_period 7.5
exit $((failures > 0))
