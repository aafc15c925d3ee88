#!/bin/bash
# Every level from committed files to GDS, the sign-off command on each, the project's own checks and the
# hand-off views. The tile's sign-off runs beside the top's flow.
set -u
cd "$(dirname "$0")/.."
# The release bars need a run of their own (signoff refuses --record with --release): make release.
flags=--record
logs=build/logs
mkdir -p $logs
failed=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "== $name: $*"
  "$@"
  local status=$?
  echo "== $name: exit $status after $(( ($(date +%s) - start) / 60 )) min"
  return $status
}

# tile flow
if ! step tile-flow make tile-placed tile-cts tile-route tile-final tile-abstract; then
  echo "SIGNOFF_ALL FAIL: the tile flow stopped"
  exit 1
fi

# tile sign-off beside the top flow, then the top's sign-off
step tile-signoff signoff run signoff/sdm_tile.toml -j 4 $flags > $logs/signoff_sdm_tile.log 2>&1 &
tile_signoff=$!
if ! step top-flow make top-placed top-cts top-route top-eco top-final; then
  wait $tile_signoff
  tail -n 3 $logs/signoff_sdm_tile.log
  echo "SIGNOFF_ALL FAIL: the top flow stopped"
  exit 1
fi
# The two sign-off runs together ran the machine out of memory (48 GB), so the top's waits for the tile's.
wait $tile_signoff || failed+=(tile-signoff)
tail -n 3 $logs/signoff_sdm_tile.log
step top-signoff signoff run signoff/saimaa_sdm.toml -j 8 $flags > $logs/signoff_saimaa_sdm.log 2>&1
[ $? -eq 0 ] || failed+=(top-signoff)
tail -n 3 $logs/signoff_saimaa_sdm.log

# own checks and views
step own-checks make -k own-checks > $logs/own_checks.log 2>&1 || failed+=(own-checks)
grep -E "PASS|FAIL" $logs/own_checks.log | tail -n 20
step views make views || failed+=(views)

if [ ${#failed[@]} -ne 0 ]; then
  echo "SIGNOFF_ALL FAIL: ${failed[*]}"
  exit 1
fi
echo "SIGNOFF_ALL PASS"
