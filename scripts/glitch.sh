#!/bin/bash
set -uo pipefail
export TMPDIR=/tmp

fail() {
  echo "FAIL glitch: $*"
  exit 1
}

# a failing step leaves none of its siblings running
trap 'kill $(jobs -p) 2> /dev/null' EXIT

usage="usage: scripts/glitch.sh [--ports FILE] [--first CLOCK] [--clocks COUNT] BUILD OUT
BUILD is a build folder after the tile's sign-off run, OUT a folder for the results"
ports=""
first=2001
clocks=1024
parts=2
period=0.8889
while [[ $# -gt 2 ]]; do
  case $1 in
    --ports) ports=$(realpath -e "$2") || fail "no stimulus file $2"; shift 2 ;;
    --first) first=$2; shift 2 ;;
    --clocks) clocks=$2; shift 2 ;;
    *) fail "$usage" ;;
  esac
done
[[ $# -eq 2 ]] || fail "$usage"
[[ $first =~ ^[0-9]+$ && $clocks =~ ^[0-9]+$ ]] || fail "--first and --clocks take whole numbers"
(( clocks % (16 * parts) == 0 )) || fail "the window must hold whole frames of 16 clocks in each of its $parts parts"

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -e "$1") || fail "no build folder $1"
mkdir -p "$2" || fail "cannot make $2"
out=$(realpath "$2")
signoff=$build/signoff/sdm_tile
models=/opt/orfs/flow/platforms/asap7/verilog/stdcell

# inputs
# The database, parasitics and port drivers are those of sign-off's own power run.
for file in "$signoff/layout/final.odb" "$signoff/parasitics/TT.spef" "$signoff/power/ports.sdc" \
  "$root/designs/saimaa_sdm.json" "$root/tests/cases/workload.vec"; do
  [[ -s $file ]] || fail "missing input $file"
done
for tool in verilator make iverilog vvp openroad python3; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
cp "$signoff/power/ports.sdc" "$out/ports.sdc"

# tile ports from the testbench
# The sustained workload runs on the RTL of the whole design, and the probe records tile 0, the one
# whose activity sign-off takes.
if [[ -z $ports ]]; then
  echo "STEP testbench"
  rm -rf "$out/bench"
  sources=$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' "$root/designs/saimaa_sdm.json") \
    || fail "cannot read the design's file list"
  (cd "$root" && nice -n 10 verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module saimaa_sdm_tb --output-groups 3 --output-split-cfuncs 1000 -o bench -Irtl --Mdir "$out/bench" \
    $sources tb/models/fakeram7_256x32.v scripts/glitch_clock_gate.v tb/saimaa_sdm_tb.sv scripts/glitch_probe.sv) \
    > "$out/bench_build.log" 2>&1 || fail "the testbench does not build; see $out/bench_build.log"
  nice -n 10 make -s -C "$out/bench" -f Vsaimaa_sdm_tb.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$out/bench_build.log" 2>&1 || fail "the testbench does not compile; see $out/bench_build.log"
  (cd "$root" && "$out/bench/bench" +verilator+seed+1 +test=workload +period_ns=$period +glitch_ports="$out/ports.txt" \
    "+glitch_tile=saimaa_sdm_tb.dut.carrier[0].tile") > "$out/bench.log" 2>&1 \
    || fail "the workload run ends in an error; see $out/bench.log"
  [[ $(tail -n 20 "$out/bench.log" | grep -c '^BENCH PASS$') -eq 1 ]] && ! grep -q 'BENCH FAIL' "$out/bench.log" \
    || fail "the workload run does not pass; see $out/bench.log"
  ports=$out/ports.txt
fi
[[ -s $ports ]] || fail "no stimulus in $ports"
lines=$(wc -l < "$ports")
(( lines >= first + clocks )) || fail "$ports holds $lines clocks, the window ends at clock $((first + clocks))"

# netlist and delays at TT
echo "STEP delays"
GLITCH_ODB=$signoff/layout/final.odb GLITCH_SPEF=$signoff/parasitics/TT.spef GLITCH_PORTS=$out/ports.sdc \
  GLITCH_NETLIST=$out/tile_flat.v GLITCH_SDF=$out/tile.sdf \
  nice -n 10 openroad -exit -no_init -threads 1 "$root/scripts/glitch_sdf.tcl" > "$out/sdf.log" 2>&1 \
  || fail "the delay calculation ends in an error; see $out/sdf.log"
grep -q '^GLITCH_SDF written' "$out/sdf.log" || fail "no SDF written; see $out/sdf.log"
! grep -q 'STA-16[0-9][0-9]' "$out/sdf.log" || fail "the parasitics do not fit the database; see $out/sdf.log"
# the clock tree's dummy loads drive nothing, and only they may lack parasitics
unannotated=$(sed -n '/^Found [0-9]* unannotated drivers/,/^Found/p' "$out/sdf.log" | grep -v '^Found' | grep -cv '^ *clkload[0-9]*/')
[[ $unannotated -eq 0 ]] || fail "$unannotated drivers without parasitics; see $out/sdf.log"

mkdir -p "$out/replay"
python3 "$root/scripts/glitch_netlist.py" --netlist "$out/tile_flat.v" --sdf "$out/tile.sdf" --models "$models" \
  --out "$out/replay" > "$out/netlist.log" 2>&1 || fail "$(tail -n 1 "$out/netlist.log")"

# replays
echo "STEP replays"
iverilog -g2012 -gspecify -ginterconnect -o "$out/replay.vvp" "$root/scripts/glitch_replay.v" \
  "$out/replay/tile.v" "$out/replay/cells.v" > "$out/compile.log" 2>&1 \
  || fail "the replay does not compile; see $out/compile.log"
window=(+first=$first +clocks=$clocks +ports="$ports")
nice -n 10 vvp -n "$out/replay.vvp" "${window[@]}" +sdf="$out/replay/zero.sdf" \
  +outputs="$out/zero.out" +vcd="$out/zero.vcd" > "$out/zero.log" 2>&1 &
zero=$!
nice -n 10 vvp -n "$out/replay.vvp" "${window[@]}" +sdf="$out/replay/zero.sdf" +late_sdf="$out/replay/delay.sdf" \
  +outputs="$out/delay.out" +vcd="$out/delay.vcd" > "$out/delay.log" 2>&1 &
delay=$!
wait $zero || fail "the zero-delay replay ends in an error; see $out/zero.log"
wait $delay || fail "the delayed replay ends in an error; see $out/delay.log"
for run in zero delay; do
  grep -q '^REPLAY DONE' "$out/$run.log" || fail "the $run replay did not finish; see $out/$run.log"
  ! grep -qi 'error\|warning\|fatal' "$out/$run.log" || fail "the $run replay reports a problem; see $out/$run.log"
done
grep -q '^TIMED from clock' "$out/delay.log" || fail "the delayed replay never read its SDF; see $out/delay.log"

# transitions
echo "STEP counts"
python3 "$root/scripts/glitch_count.py" --nets "$out/replay/nets.tsv" --zero "$out/zero" --delay "$out/delay" \
  --first $first --clocks $clocks --parts $parts --period $period --out "$out" > "$out/count.log" 2>&1 \
  || fail "$(tail -n 1 "$out/count.log")"

# power, whole window and its parts
echo "STEP power"
power() {
  GLITCH_ODB=$signoff/layout/final.odb GLITCH_SPEF=$signoff/parasitics/TT.spef GLITCH_PORTS=$out/ports.sdc \
    GLITCH_ACTIVITY=$out/activity_$1.tsv GLITCH_POWER=$out/power_$1.tsv \
    nice -n 10 openroad -exit -no_init -threads 1 "$root/scripts/glitch_power.tcl" > "$out/power_$1.log" 2>&1 \
    && grep -q '^GLITCH_POWER internal' "$out/power_$1.log" && ! grep -q 'STA-16[0-9][0-9]' "$out/power_$1.log"
}
for suffix in "" $(seq -f _part%g 1 $parts); do
  power zero$suffix &
  zero=$!
  power delay$suffix &
  delay=$!
  wait $zero || fail "no zero-delay power$suffix; see $out/power_zero$suffix.log"
  wait $delay || fail "no delayed power$suffix; see $out/power_delay$suffix.log"
done

# figures by unit, beside sign-off's own tile power
[[ -s $signoff/power/instances.tsv ]] || fail "missing input $signoff/power/instances.tsv"
cp "$signoff/power/instances.tsv" "$out/power_signoff.tsv"
report=()
if [[ -s $signoff/report.json ]]; then
  cp "$signoff/report.json" "$out/signoff.json"
  report=(--signoff "$out/signoff.json")
fi
python3 "$root/scripts/glitch_report.py" --folder "$out" --parts $parts --signoff-power "$out/power_signoff.tsv" \
  "${report[@]}" --first $first --clocks $clocks --period $period > "$out/report.txt" 2>&1 \
  || fail "$(tail -n 1 "$out/report.txt")"
cat "$out/netlist.log" "$out/count.log" "$out/report.txt"
echo "PASS glitch: $out/report.txt"
