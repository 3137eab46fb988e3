#!/usr/bin/env bash
# the checks that CI runs on every landing, each named, with a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

rm -rf build/ci
mkdir -p build/ci

check() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee build/ci/$name.result
    tail -n 25 "$log" | sed 's/^/    /'
    return 1
  fi
}

# reference model, and the four-state reset check with its bad case
check model python3 model/lrc_model.py
check reset-x make --no-print-directory check-reset-x check-reset-x-test

# Three groups run side by side on four threads each: the sources, bench and
# mutants of every level, the lane through placement with its checks, and the
# tracker through placement with the strict ingress-stall runs and the final
# revision's localization burst.
(
  check signoff-lrc_scrub signoff run signoff/lrc_scrub.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-lrc_scrub
  check signoff-lrc_lane signoff run signoff/lrc_lane.toml --only lock,design,bench -j 4 --out build/signoff/ci-lrc_lane
  check signoff-lrc_tracker signoff run signoff/lrc_tracker.toml --only lock,design,bench -j 4 --out build/signoff/ci-lrc_tracker
  check signoff-lrc_scrub-final bash -c 'make --no-print-directory final-src && signoff run signoff/lrc_scrub-final.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-lrc_scrub-final'
  check tracker-props-final make --no-print-directory check-tracker-props-final check-tracker-props-final-test
) &
(
  check place-lrc_lane make --no-print-directory ci-place &&
  check early-lrc_lane make --no-print-directory early-lrc_lane &&
  check place-test make --no-print-directory check-place-test &&
  check utilization-lrc_lane make --no-print-directory check-utilization-lrc_lane check-utilization-test
  check tracker-props make --no-print-directory check-tracker-props check-tracker-props-test
) &
(
  check place-lrc_tracker make --no-print-directory place-lrc_tracker &&
  check pins-lrc_tracker make --no-print-directory check-pins-lrc_tracker &&
  check utilization-lrc_tracker make --no-print-directory check-utilization-lrc_tracker &&
  check early-lrc_tracker make --no-print-directory early-lrc_tracker
  check ingress-strict make --no-print-directory test-ingress-strict
  check ingress-final-burst make --no-print-directory test-ingress-final-burst
) &
wait

# the top from the placed partitions' views
check views make --no-print-directory views-early &&
check synth-lrc_scrub make --no-print-directory synth-lrc_scrub &&
check early-synth-lrc_scrub make --no-print-directory early-synth-lrc_scrub &&
check place-lrc_scrub make --no-print-directory place-lrc_scrub &&
check floorplan-lrc_scrub make --no-print-directory check-top-floorplan check-top-floorplan-test

expected="model reset-x signoff-lrc_scrub signoff-lrc_lane signoff-lrc_tracker tracker-props signoff-lrc_scrub-final tracker-props-final place-lrc_lane early-lrc_lane place-test utilization-lrc_lane place-lrc_tracker pins-lrc_tracker utilization-lrc_tracker early-lrc_tracker ingress-strict ingress-final-burst views synth-lrc_scrub early-synth-lrc_scrub place-lrc_scrub floorplan-lrc_scrub"
passed=0
failed=0
for name in $expected; do
  if grep -q '^PASS' "build/ci/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed or not run: $name"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
