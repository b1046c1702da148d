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
# here, since only PASS is signed off.
verdict() {
  signoff run "$1" > "$log/$(basename "$1" .toml).out" 2>&1
  tail -n 1 "$log/$(basename "$1" .toml).out"
  tail -n 1 "$log/$(basename "$1" .toml).out" | grep -q '^SIGNOFF PASS'
}

# Layout
step channel-gds make final-channel NUM_CORES="$cores"
step channel-views make abstract-channel CHANNEL_ABSTRACT_SOURCE=6_final NUM_CORES="$cores"
step top-gds make final-top

# Sign-off command
step signoff-channel verdict signoff/mce_channel.toml
step signoff-top verdict signoff/mce_top.toml

# Own checks
step flat-timing make flat-timing
step clock-report make clock-report
step layout-figures make measure
step scan-channel make scan-flush-channel
step scan-top make scan-flush-top
step four-state sh scripts/xcheck.sh

echo
printf '%s\n' "${results[@]}"
echo "SIGNOFF SCRIPT: $failed of ${#results[@]} steps failed"
[ $failed -eq 0 ]
