#!/bin/sh
set -e
echo "input_paths:"
echo "  - ['in/reference.v', 'in/reference.v.boxes']"
echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
echo "verilog_design1_top: '$DESIGN_TOP'"
echo "verilog_design2_top: '$DESIGN_TOP'"
echo "liberty_files:"
for lib in $SLOW_LIBS; do
  echo "  - '$lib'"
done
echo "mode: replace"
echo "golden_x: free"
echo "coarse_cells: true"
echo "clock: ['$CORE_CLOCK', '$AXI_CLOCK']"
echo "control_rule: off"
echo "reset: {$EQUIVALENCE_RESETS}"
echo "reset_cycles: $EQUIVALENCE_RESET_CYCLES"
echo "constants: {$SCAN_ENABLE: 0}"
echo "hints: ['in/stages']"
echo "threads: $THREADS"
echo "budget_wall_s: $EQUIVALENCE_BUDGET"
echo "report_json: 'report.json'"
echo "log_file: 'equivalence.log'"
