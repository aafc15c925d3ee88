#!/usr/bin/env bash
# four-state simulation of the top from reset: no control output may be unknown
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FOURSTATE_OUT:-build/fourstate}
rtl=${FOURSTATE_RTL:-.}
mkdir -p "$out"

files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f for f in json.load(open('designs/saimaa_sdm.json'))['files']))" "$rtl")
iverilog -g2012 -o "$out/fourstate.vvp" -I "$rtl/rtl" $files tb/models/fakeram7_256x32.v \
  tb/models/ICGx1_ASAP7_75t_L.v tb/fourstate_tb.v -s fourstate_tb 2> "$out/compile.log" || {
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: compile"
  exit 1
}
timeout 600 vvp -n "$out/fourstate.vvp" | tee "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
