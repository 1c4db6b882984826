#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
out=build/ci
mkdir -p "$out"
passed=0
failed=0

# run one step and count it
step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name FAILED in $((SECONDS - start)) s"
  fi
  tail -n 15 "$out/$name.log"
}

# function at both levels
step top-function signoff run signoff/rse_top.toml --only lock,design,bench,mutants --out "$out/top-function"
step slice-function signoff run signoff/rse_slice.toml --only lock,design,bench,mutants --out "$out/slice-function"

# slice flow through global placement, floorplan and scan targets
step slice-flow make flow-ci

# top synthesis for its early run
step top-synth make top-synth

# constraints and taps before routing
step slice-early signoff run signoff/rse_slice.toml --early build/rse_slice/3_place.odb --out "$out/slice-early"
step top-early signoff run signoff/rse_top.toml --early build/rse_top/1_synth.v --out "$out/top-early"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
