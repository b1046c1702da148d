#!/usr/bin/env bash
# Both levels from a clean checkout to GDS, then the sign-off command and the
# project's own checks. Every step runs; the summary lists each result.
set -uo pipefail
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
log=build/signoff_logs
mkdir -p "$log"
results=()
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    results+=("PASS  $name  ($((SECONDS - start)) s)")
  else
    results+=("FAIL  $name  ($((SECONDS - start)) s), see $log/$name.log")
    failed=$((failed + 1))
  fi
  echo "${results[-1]}"
}

# A verdict is the last line that signoff prints. OPEN counts as a miss
# here, since only PASS is signed off. RECORD=1 writes the run's figures to
# runs/signoff.csv, for a run whose figures are to be committed.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
verdict() {
  signoff run "$1" "${record[@]}" > "$log/$(basename "$1" .toml).out" 2>&1
  tail -n 1 "$log/$(basename "$1" .toml).out"
  tail -n 1 "$log/$(basename "$1" .toml).out" | grep -q '^SIGNOFF PASS'
}

# Steps started with "beside" run in the background. Each writes its result
# line to a file, which "collect" reads once they have all ended.
beside() {
  (step "$@" > "$log/$1.result") &
}

collect() {
  wait
  local file line
  for file in "$log"/*.result; do
    [ -e "$file" ] || continue
    line=$(cat "$file")
    [ -n "$line" ] || line="FAIL  $(basename "$file" .result)  (no result written)"
    results+=("$line")
    echo "$line"
    case $line in FAIL*) failed=$((failed + 1)) ;; esac
    rm -f "$file"
  done
}

rm -f "$log"/*.result

# Layout
step channel-gds make final-channel NUM_CORES="$cores"
step channel-views make abstract-channel CHANNEL_ABSTRACT_SOURCE=6_final NUM_CORES="$cores"

# The partition's sign-off and scan flush run beside the top's layout.
beside signoff-channel verdict signoff/mce_channel.toml
beside scan-channel make scan-flush-channel
step top-gds make final-top
collect

# Sign-off command at the top, then the project's own checks side by side
step signoff-top verdict signoff/mce_top.toml
beside top-endpoints make top-endpoints-cases top-endpoints
beside flat-timing make flat-timing
beside clock-report make clock-report
beside layout-figures make measure
beside scan-top make scan-flush-top
beside four-state sh scripts/xcheck.sh
collect

echo
printf '%s\n' "${results[@]}"
echo "SIGNOFF SCRIPT: $failed of ${#results[@]} steps failed"
[ $failed -eq 0 ]
