#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

declare -A step_pid step_status
steps=()

# each step runs as a background job with its own log, under set -e in a subshell of its own
start() {
  local name=$1
  shift
  (
    begin=$SECONDS
    trap 'echo $((SECONDS - begin)) > "$out/$name.seconds"' EXIT
    "$@"
  ) > "$out/$name.log" 2>&1 < /dev/null &
  step_pid[$name]=$!
  steps+=("$name")
}

finish() {
  local name=$1
  local status=0
  wait "${step_pid[$name]}" || status=$?
  step_status[$name]=$status
  echo "=== $name"
  cat "$out/$name.log"
  echo "=== $name $( ((status == 0)) && echo passed || echo "FAILED (exit $status)") in $(cat "$out/$name.seconds" 2>/dev/null || echo '?') s"
}

skip() {
  steps+=("$1")
  step_status[$1]=skipped
  echo "=== $1 not run, because $2 failed"
}

# the steps
# the function runs yield the processors to the flow, whose chain of stages sets the length of the run

top_function() {
  nice -n 10 signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants --out "$out/sfe-function"
}

partition_function() {
  nice -n 10 signoff run signoff/sfe_partition.toml --only lock,design,bench --out "$out/sfe_partition-function"
}

# four-state check after reset, and the project's own scripts on their bad inputs
own_checks() {
  tests/xcheck/run.sh
  if tests/xcheck/run.sh +skip_reset > "$out/xcheck_bad.log" 2>&1; then
    echo "the four-state check passed without a reset"
    return 1
  fi
  make scan-flush-bad ir-map-bad slvt-bad cell-breakdown-bad hold-power-bad fixed-latency-bad
}

partition_place() {
  make partition-place
}

partition_checks() {
  make partition-check
  make partition-check-bad
  signoff run signoff/sfe_partition.toml --early build/sfe_partition/flow/results/asap7/sfe_partition/base/3_place.odb \
    --out "$out/sfe_partition-early"
}

# the top's synthesis reads views of the partition after its clock tree
top_early() {
  make top-synth
  signoff run signoff/sfe.toml --early build/sfe/flow/results/asap7/sfe/base/1_synth.v --out "$out/sfe-early"
}

# the function runs and the own checks need only the sources, so they run beside the partition's flow
start top-function top_function
start partition-function partition_function
start own-checks own_checks
start partition-place partition_place

finish partition-place
if [ "${step_status[partition-place]}" -eq 0 ]; then
  start partition-checks partition_checks
  start top-early top_early
else
  skip partition-checks partition-place
  skip top-early partition-place
fi

for name in partition-function own-checks partition-checks top-function top-early; do
  if [ -n "${step_pid[$name]:-}" ]; then
    finish "$name"
  fi
done

# summary
passed=0
failed=0
for name in "${steps[@]}"; do
  status=${step_status[$name]}
  printf '%-20s %-8s %s\n' "$name" "$( [ "$status" = 0 ] && echo passed || echo failed)" \
    "$( [ "$status" = skipped ] && echo "not run" || echo "$(cat "$out/$name.seconds" 2>/dev/null || echo '?') s")"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "CI steps: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
