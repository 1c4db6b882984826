#!/usr/bin/env bash
# Full build and sign-off steps

set -u
cd "$(dirname "$0")/.."
out=${BUILD:-build}/signoff-run
mkdir -p "$out"
rm -f "$out"/*.code "$out"/*.log

# run one step, log it, and leave its exit code in a file
step() {
  local name=$1
  shift
  echo "== $name started $(date -u +%H:%M:%S): $*"
  local start=$SECONDS
  "$@" >"$out/$name.log" 2>&1
  local code=$?
  echo "$code" >"$out/$name.code"
  echo "== $name ended with $code after $((SECONDS - start)) s"
  return $code
}

# both levels to GDS, the slice first
step slice-layout make slice-gds slice-views
step top-layout make top-gds

# the sign-off command, slice then top, with the figures recorded in
# runs/signoff.csv
step slice-signoff signoff run signoff/rse_slice.toml --out "$out/slice" --record
step top-signoff signoff run signoff/rse_top.toml --out "$out/top" --record

# the project's own scripts
for target in check-floorplan targets targets-bad scan-shift scan-shift-bad reset-x reset-x-bad \
    flat-timing flat-timing-bad exception-paths exception-paths-bad timing-rules timing-rules-bad timing-rules-case \
    clock-wires clock-wires-bad handoff; do
  step "$target" make "$target"
done

# summary
passed=0
failed=0
for code in "$out"/*.code; do
  name=$(basename "$code" .code)
  if [ "$(cat "$code")" = "0" ]; then
    passed=$((passed + 1))
    echo "== $name passed"
  else
    failed=$((failed + 1))
    echo "== $name FAILED, last lines:"
    tail -n 8 "$out/$name.log"
  fi
done
for level in slice top; do
  echo "== $level verdict: $(grep -h '^SIGNOFF' "$out/$level-signoff.log" | tail -n 1)"
done
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
