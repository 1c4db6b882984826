#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"

# run one step, log it, and leave its exit code in a file
step() {
  local name=$1
  shift
  echo "== $name started: $*"
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  local code=$?
  echo "$code" >"$out/$name.code"
  echo "== $name ended with $code after $((SECONDS - start)) s"
}

# function at both levels, beside the slice flow
step top-function signoff run signoff/rse_top.toml --only lock,design,bench,mutants,coverage --out "$out/top-function" &
step slice-function signoff run signoff/rse_slice.toml --only lock,design,bench,mutants,coverage --out "$out/slice-function" &
(
  step slice-flow make flow-ci
  step top-synth make top-synth
) &
wait

# constraints and taps before routing
step slice-early signoff run signoff/rse_slice.toml --early build/rse_slice/3_place.odb --out "$out/slice-early" &
step top-early signoff run signoff/rse_top.toml --early build/rse_top/1_synth.v --out "$out/top-early" &
wait

# report every step
passed=0
failed=0
for name in top-function slice-function slice-flow top-synth slice-early top-early; do
  echo "== $name: last lines"
  tail -n 12 "$out/$name.log"
  if [ "$(cat "$out/$name.code" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "== $name FAILED"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
