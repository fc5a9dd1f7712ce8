#!/bin/bash
# Full build and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
BUILD=${BUILD:-build}
THREADS=${THREADS:-8}
mkdir -p "$BUILD/logs"
start=$(date +%s)
failed=()

step() {
  echo "signoff: $1 ($(( $(date +%s) - start )) s)"
}

# run one step, log it and note a failure
run() {
  local name=$1
  shift
  step "$name"
  if ! "$@" > "$BUILD/logs/$name.log" 2>&1; then
    failed+=("$name")
    echo "signoff: $name FAILED, see $BUILD/logs/$name.log"
    tail -20 "$BUILD/logs/$name.log"
    return 1
  fi
}

# judge one level; OPEN passes here, since its misses stand in signoff/pending
judge() {
  local level=$1
  step "signoff run of $level"
  signoff run "signoff/$level.toml" -j "$THREADS" --record > "$BUILD/logs/signoff_$level.log" 2>&1
  local status=$?
  grep -E "^(FAIL|OPEN|ERROR) |^SIGNOFF" "$BUILD/logs/signoff_$level.log"
  if [ "$status" -ne 0 ]; then
    failed+=("signoff $level")
  fi
}

# Build the slice to GDS and its hand-off views
run slice_flow make --no-print-directory slice-gds slice-abstract NUM_CORES="$THREADS" BUILD="$BUILD" || exit 1
run slice_handoff make --no-print-directory stage-handoff LEVEL=rcc_slice NUM_CORES="$THREADS" BUILD="$BUILD" || exit 1

# Judge the slice beside the top's flow
judge rcc_slice > "$BUILD/logs/judge_slice.out" 2>&1 &
judge_pid=$!
run top_flow make --no-print-directory top-gds NUM_CORES="$THREADS" BUILD="$BUILD"
run top_handoff make --no-print-directory stage-handoff LEVEL=rcc_top NUM_CORES="$THREADS" BUILD="$BUILD"
wait $judge_pid
cat "$BUILD/logs/judge_slice.out"
grep -q "^SIGNOFF \(PASS\|OPEN\)" "$BUILD/logs/signoff_rcc_slice.log" || failed+=("signoff rcc_slice")

# Judge the top, which reads the slice's run
judge rcc_top

# Run the project's own checks
run scan_slice make --no-print-directory scan-sim LEVEL=rcc_slice BUILD="$BUILD"
run scan_top make --no-print-directory scan-sim LEVEL=rcc_top BUILD="$BUILD"
run flat_timing make --no-print-directory flat-timing BUILD="$BUILD"
run own_checks make --no-print-directory own-checks BUILD="$BUILD"
grep -h "^check:" "$BUILD/logs/own_checks.log" 2>/dev/null

for name in "${failed[@]}"; do
  echo "signoff: failed step: $name"
done
step "done, ${#failed[@]} failed"
[ "${#failed[@]}" -eq 0 ]
