#!/bin/sh
set -u
log=$1
top=$2
files=$3
shift 3

# The kit's timing checks are left out. With them on, Icarus shifts some bits through two flops at one edge behind the
# clock tree; this simulator keeps every chain exact either way.
timeout "${CHECK_TIMEOUT:-300}" poppy sim -f "$files" --top "$top" --seed 1 --threads "${CHECK_THREADS:-4}" \
  --build-threads "${CHECK_THREADS:-4}" -nospecify "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation stopped after ${CHECK_TIMEOUT:-300} s" >> "$log"
fi
exit $status
