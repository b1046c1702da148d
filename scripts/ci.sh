#!/usr/bin/env bash
# The landing checks: function and coverage at both levels, the divider phase and four-state checks on RTL,
# the partition flow through placement with its floorplan check, the top's floorplan with its port-track check,
# early sign-off at both levels, and the top's
# unconstrained endpoints in its early report against the ports that signoff/pending waives.
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  local log=$out/$name.log
  shift
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# A verdict line is the last one that signoff prints
signoff_step() {
  local log=$1
  shift
  signoff "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
}

# Function checks run beside the flow
( signoff_step $out/top_function.out run signoff/mce_top.toml --only lock,design,bench,mutants,coverage \
    --out $out/so_top_function > /dev/null ) &
top_function=$!
( signoff_step $out/channel_function.out run signoff/mce_channel.toml --only lock,design,bench,coverage \
    --out $out/so_channel_function > /dev/null ) &
channel_function=$!

step lock signoff lock
step divider-phase make divider-phase-rtl DIVIDER_WORK=$out/divider_phase
step four-state make xcheck
step channel-flow make place-channel
step channel-floorplan-check make check-floorplan-channel
step channel-early signoff_step $out/channel_early.out run signoff/mce_channel.toml \
  --early build/channel/results/asap7/mce_channel/base/3_place.odb --out $out/so_channel_early
step channel-abstract make abstract-channel CHANNEL_ABSTRACT_SOURCE=3_place
step top-synthesis make synth-top
step top-floorplan make check-port-tracks-cases
step top-early signoff_step $out/top_early.out run signoff/mce_top.toml \
  --early build/top/results/asap7/mce_top/base/1_2_yosys.v --out $out/so_top_early
step top-endpoints-cases make top-endpoints-cases
step top-endpoints make top-endpoints ENDPOINT_REPORT=$out/so_top_early

wait_function() {
  wait $top_function
  cat $out/top_function.out
  tail -n 1 $out/top_function.out | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}
step top-function wait_function

wait_channel_function() {
  wait $channel_function
  cat $out/channel_function.out
  tail -n 1 $out/channel_function.out | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}
step channel-function wait_channel_function

echo "CI: $passed passed, $failed failed"
[ $failed -eq 0 ]
