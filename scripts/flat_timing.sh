#!/bin/sh
# One sta session for each corner and mode, since generated views and latencies mix when corners share a
# session. FLAT_MODES and FLAT_CORNERS narrow the runs; inputs are set as in flat_timing.tcl.

root=$(cd "$(dirname "$0")/.." && pwd)
reports=${FLAT_REPORTS:-$root/build/flat_timing}
mkdir -p "$reports" || exit 1

verdict=PASS
for mode in ${FLAT_MODES:-func shift}; do
  for corner in ${FLAT_CORNERS:-ss ff}; do
    log=$reports/${corner}_$mode.log
    start=$(date +%s)
    FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$reports \
      sta -no_init -no_splash -threads 2 -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    grep -E "^(FLAT_TIMING |  )" "$log"
    echo "FLAT_TIMING $corner $mode took $(( $(date +%s) - start )) s, log $log"
    if [ $status -ne 0 ] || ! grep -q "^FLAT_TIMING $corner $mode PASS" "$log"; then
      grep -q "^FLAT_TIMING $corner $mode FAIL" "$log" || echo "FLAT_TIMING $corner $mode FAIL: sta exited with $status"
      verdict=FAIL
    fi
  done
done

echo "FLAT_TIMING $verdict"
[ $verdict = PASS ]
