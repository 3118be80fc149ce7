#!/bin/bash
# Bench runs from random start states: scripts/random_start.sh <bench binary from sign-off's bench build>
bench=${1:?random_start: no bench binary given}
test -x "$bench" || { echo "random_start FAIL: no bench binary $bench"; exit 1; }
failed=0
for test in reset_core coef_halves; do
  for seed in 1 2 3 4 5 6 7 8; do
    log=$(timeout 300 prlimit --stack=1000000000 "$bench" +verilator+rand+reset+2 +verilator+seed+$seed \
      +test=$test +period_ns=8.51 2>&1)
    if grep -q "^BENCH PASS" <<<"$log"; then
      echo "random_start: $test seed $seed: pass"
    else
      failed=$((failed + 1))
      echo "random_start: $test seed $seed: $(grep -m1 -E "BENCH FAIL|Assertion|%Error" <<<"$log" || echo "no result line")"
    fi
  done
done
if [ $failed -gt 0 ]; then echo "random_start FAIL: $failed of 16 runs"; exit 1; fi
echo "random_start PASS: 16 of 16 runs"
