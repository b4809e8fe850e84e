#!/bin/bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"

# bench, coverage and mutants at the top, bench at the partition
signoff run signoff/sfe.toml --only lock,design,bench,coverage,mutants --out "$out/sfe-function"
signoff run signoff/sfe_partition.toml --only lock,design,bench --out "$out/sfe_partition-function"

# four-state check of the control outputs after reset
tests/xcheck/run.sh
if tests/xcheck/run.sh +skip_reset > "$out/xcheck_bad.log" 2>&1; then
  echo "the four-state check passed without a reset"
  exit 1
fi

# the project's own scripts on their bad inputs
make scan-flush-bad ir-map-bad slvt-bad

# partition through global placement, and its floorplan targets
make partition-place
make partition-check
make partition-check-bad
signoff run signoff/sfe_partition.toml --early build/sfe_partition/flow/results/asap7/sfe_partition/base/3_place.odb \
  --out "$out/sfe_partition-early"

# top on its synthesized netlist, with views of the partition after its clock tree
make top-synth
signoff run signoff/sfe.toml --early build/sfe/flow/results/asap7/sfe/base/1_synth.v --out "$out/sfe-early"
