#!/bin/sh
set -u
check=$1
out=$2
shift 2
rm -rf "$out"
mkdir -p "$out/cases"

. checks/expect.sh

case $check in
  scan)
    netlist=$1
    stitch_log=$2
    checks/scan_check.sh "$netlist" "$stitch_log" "$out/good" > "$out/good.txt" 2>&1
    tclsh tests/cases/scan_faults.tcl "$netlist" "$stitch_log" "$out/cases" || exit 1
    expect inverted '^ +5 .*FAIL scan_out does not repeat scan_in' \
      checks/scan_check.sh "$out/cases/inverted.v" "$stitch_log" "$out/inverted"
    expect bypassed 'FAIL length differs from the stitch' \
      checks/scan_check.sh "$out/cases/bypassed.v" "$stitch_log" "$out/bypassed"
    expect mixed 'axi_aclk .*FAIL contents changed on the other clock' \
      checks/scan_check.sh "$out/cases/mixed.v" "$stitch_log" "$out/mixed"
    expect missing_chain 'SCAN FAIL chain 9: no length given' \
      checks/scan_check.sh "$netlist" "$out/cases/missing_chain.log" "$out/missing_chain"
    expect no_netlist 'SCAN FAIL no file' \
      checks/scan_check.sh "$out/cases/none.v" "$stitch_log" "$out/no_netlist"
    ;;
  reset)
    netlist=$1
    checks/reset_check.sh "$out/good" "$netlist" > "$out/good.txt" 2>&1
    checks/reset_check.sh "$out/good_rtl" $RTL_FILES >> "$out/good.txt" 2>&1
    tclsh tests/cases/reset_faults.tcl "$netlist" rtl/response_buffer.v "$out/cases" || exit 1
    expect unreset_ready 'RESET FAIL pair_ready unknown' \
      checks/reset_check.sh "$out/unreset_ready" "$out/cases/unreset_ready.v"
    expect unreset_response 'RESET FAIL entropy_rsp_valid unknown' \
      checks/reset_check.sh "$out/unreset_response" $(echo $RTL_FILES | sed "s|rtl/response_buffer.v|$out/cases/response_buffer.v|")
    expect no_netlist 'RESET FAIL no file' \
      checks/reset_check.sh "$out/no_netlist" "$out/cases/none.v"
    ;;
  clocks)
    database=$1
    checks/clock_check.sh "$database" "$SDC_FILE" "$out/good" slow > "$out/good.txt" 2>&1
    INPUT_DB=$database OUTPUT_DB=$out/cases/leaf_on_port.odb $CHECK_LAYOUT tests/cases/clock_leaf_on_port.tcl \
      > "$out/cases/leaf_on_port.log" 2>&1 || { echo "FAIL leaf_on_port: no case, see $out/cases/leaf_on_port.log"; exit 1; }
    expect leaf_on_port 'axi_aclk .*FAIL no tree' \
      checks/clock_check.sh "$out/cases/leaf_on_port.odb" "$SDC_FILE" "$out/leaf_on_port" slow
    expect slow_leaf 'clk .*FAIL skew over the limit' \
      checks/clock_check.sh "$database" tests/cases/clock_slow_leaf.sdc "$out/slow_leaf" slow
    expect no_database 'CLOCKS FAIL no file' \
      checks/clock_check.sh "$out/cases/none.odb" "$SDC_FILE" "$out/no_database" slow
    ;;
  *)
    echo "FAIL no check $check"
    exit 1
    ;;
esac
exit $((failures > 0))
