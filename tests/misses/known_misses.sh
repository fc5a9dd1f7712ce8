#!/usr/bin/env bash
# Listed miss runs

set -uo pipefail

bench=${MISSES_BENCH:?MISSES_BENCH is not set}
work=${MISSES_WORK:?MISSES_WORK is not set}
limit=${MISSES_TIMEOUT:-300}
period_ns=1.111
mkdir -p "$work"

say() {
  echo "known-misses: $*"
}

if [ ! -x "$bench" ]; then
  say "FAIL, $bench is missing"
  exit 1
fi

# Run one miss and accept only its own failure
# $1 key in signoff/pending, $2 plusargs, $3 expected FAIL line (extended pattern), $4 its ERROR line
check_miss() {
  local key=$1
  local plusargs=$2
  local fail_line=$3
  local error_line=$4
  local log=$work/$key.log
  local start=$SECONDS
  local status
  local other

  if ! grep -q "^$key " signoff/pending; then
    say "$key: FAIL, no row $key in signoff/pending"
    return 1
  fi
  say "$key: listed miss in signoff/pending, expected to FAIL"
  say "$key: $bench $plusargs +period_ns=$period_ns"

  # shellcheck disable=SC2086
  timeout "$limit" "$bench" +verilator+seed+1 $plusargs +period_ns=$period_ns 2>&1 |
    grep --line-buffered -v "^- " | tee "$log"
  status=${PIPESTATUS[0]}
  say "$key: run took $((SECONDS - start)) s, status $status"

  # Check the verdict
  if [ "$status" -eq 124 ]; then
    say "$key: FAIL, the run did not finish within $limit s"
    return 1
  fi
  if [ "$status" -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
    say "$key: FAIL, the run now passes, so the miss is fixed or no longer reached"
    say "$key: take the row off signoff/pending and off this list"
    return 1
  fi
  if [ "$status" -eq 0 ]; then
    say "$key: FAIL, the run ended with status 0 but without BENCH PASS"
    return 1
  fi
  if ! grep -q "^BENCH FAIL" "$log" || ! grep -q "run $key failed" "$log"; then
    say "$key: FAIL, the run ended with status $status before the bench gave its verdict"
    grep -E "^FAIL|^ERROR|%Error" "$log" | head -10
    return 1
  fi
  if ! grep -Eq "$fail_line" "$log"; then
    say "$key: FAIL, the run failed without the expected line '$fail_line'"
    grep -E "^FAIL|^ERROR|%Error" "$log" | head -10
    return 1
  fi
  other=$(grep "^ERROR" "$log" | grep -Ev "$error_line")
  if [ -n "$other" ]; then
    say "$key: FAIL, the run failed as listed and also in another way:"
    echo "$other" | head -10
    return 1
  fi
  say "$key: failed as listed:"
  grep -E "$fail_line" "$log"
  return 0
}

misses=0
failures=0

# Hole credit loop, listed at five cycles
misses=$((misses + 1))
check_miss hole_credit_loop "+test=hole_credit_loop" \
  "^FAIL hole credit loop 5 cycles" "^ERROR cycle [0-9]+: hole credit loop 5 cycles$" || failures=$((failures + 1))

if [ $failures -ne 0 ]; then
  say "KNOWN-MISSES FAIL: $failures of $misses listed misses did not fail as listed"
  exit 1
fi
say "KNOWN-MISSES PASS: all $misses listed misses failed as listed"
exit 0
