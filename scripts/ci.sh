#!/usr/bin/env bash
# Landing checks: function, flow to placement, and the project's own checks.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# function
step lock_design_bench signoff run signoff/vpt.toml --only lock,design,bench --out build/signoff/ci_bench
step mutants signoff run signoff/vpt.toml --only mutants --out build/signoff/ci_mutants -j 4

# flow to placement
step synth make synth
step early_synth signoff run signoff/vpt.toml --early build/vpt/synth/vpt.v --out build/signoff/ci_early_synth
step place make place
step early_place signoff run signoff/vpt.toml --early build/vpt/4_place.def --out build/signoff/ci_early_place
step floorplan_check make check-floorplan
step four_state make four-state
step scan_shift make scan-shift
step equiv make equiv

# own checks seen to fail on bad input
step bad_inputs make check-bad-inputs

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
