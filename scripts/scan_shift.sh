#!/usr/bin/env bash
# usage: scripts/scan_shift.sh tile [TILE_NETLIST]
#        scripts/scan_shift.sh top [TOP_NETLIST [TILE_NETLIST]]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN_SHIFT FAIL: $*"
  exit 1
}

level=${1:-}
case "$level" in
  tile)
    netlist=${2:-build/sdm_tile/results/6_final.v}
    tile_netlist=
    ;;
  top)
    netlist=${2:-build/saimaa_sdm/results/6_final.v}
    tile_netlist=${3:-build/sdm_tile/results/6_final.v}
    ;;
  *)
    fail "level must be tile or top"
    ;;
esac
run=${SCAN_SHIFT_RUN:-$level}
[[ "$run" =~ ^[A-Za-z0-9_-]+$ ]] || fail "SCAN_SHIFT_RUN must be a plain folder name"
out=build/scan_shift/$run
seed=${SCAN_SHIFT_SEED:-1}

for tool in python3 yosys iverilog vvp verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" $tile_netlist; do
  [ -s "$file" ] || fail "no netlist $file"
done
[ -d "${FLOW_HOME:-}/platforms/asap7/lib/NLDM" ] || fail "no ASAP7 liberty under FLOW_HOME"
rm -rf "$out"
mkdir -p "$out"

# cell models
# Typical-corner liberty of the two threshold voltages in use. The clock gate has no liberty
# function, so its own model stands in for it, as does the SRAM's.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in L SL; do
  liberty+=("$library/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz"
            "$library/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz"
            "$library/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz"
            "$library/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib"
            "$library/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz")
done
models=(tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x32.v)
for file in "${liberty[@]}" "${models[@]}"; do
  [ -s "$file" ] || fail "no $file"
done
script=$(printf 'read_liberty -ignore_miss_func %s; ' "${liberty[@]}")
TMPDIR=/tmp timeout 300 yosys -q -l "$out/cells.log" \
  -p "$script write_verilog -noattr $out/cells.v" > /dev/null ||
  fail "yosys could not write the cell models (see $out/cells.log)"

# chains
python3 scripts/scan_chains.py "$level" "$netlist" $tile_netlist --out "$out" \
  --liberty "${liberty[@]}" --models "${models[@]}" 2>&1 | tee "$out/trace.log"
if [ "${PIPESTATUS[0]}" != 0 ]; then
  tail -1 "$out/trace.log" | grep -q "^SCAN_SHIFT FAIL" || fail "chain trace stopped (see $out/trace.log)"
  exit 1
fi

# cell models against liberty
timeout 300 iverilog -g2012 -o "$out/cells.vvp" "$out/cells.v" "$out/scan_shift_cells_tb.v" \
  > "$out/cells_compile.log" 2>&1 || fail "cell test does not compile (see $out/cells_compile.log)"
timeout 300 vvp -n "$out/cells.vvp" > "$out/cells_run.log" 2>&1
grep "^CELLS" "$out/cells_run.log"
grep -q "^CELLS PASS" "$out/cells_run.log" || fail "cell models differ from liberty (see $out/cells_run.log)"

# shift
sources=("$out/cells.v" "${models[@]}" "$netlist")
[ -n "$tile_netlist" ] && sources+=("$tile_netlist")
start=$SECONDS
timeout 1500 verilator --binary -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --x-assign unique --x-initial unique --top-module scan_shift_tb \
  --Mdir "$out/obj" -I"$out" tb/scan_shift_tb.sv "${sources[@]}" \
  > "$out/build.log" 2>&1 ||
  fail "verilator build failed, $(grep -m1 -o '%Error.*' "$out/build.log" | cut -c1-200) (see $out/build.log)"
echo "built in $((SECONDS - start)) s"
start=$SECONDS
timeout 900 "$out/obj/Vscan_shift_tb" +seed="$seed" +verilator+seed+"$seed" +verilator+rand+reset+2 \
  > "$out/shift.log" 2>&1
status=$?
echo "simulated in $((SECONDS - start)) s"
grep -v "^- " "$out/shift.log"
[ "$status" = 0 ] || fail "simulation exited with $status (see $out/shift.log)"
last=$(grep "^SCAN_SHIFT" "$out/shift.log" | tail -1)
[ -n "$last" ] || fail "no result from the simulation (see $out/shift.log)"
[ "$last" = "SCAN_SHIFT PASS" ]
