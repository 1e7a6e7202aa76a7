#!/usr/bin/env bash
# CI checks of function, coverage, the flow through detailed routing and the project's own checks
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
started=$SECONDS

# Each step writes its own log and adds one line to the results as it ends.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$log_dir/results"
    return 1
  fi
}

# A step whose inputs were never made fails without running.
not_run() {
  local name
  for name in "$@"; do
    echo "not run: an earlier step that makes its inputs failed" > "$log_dir/$name.log"
    echo "FAIL $name (not run)" | tee -a "$log_dir/results"
  done
}

# Two makes that meet on one stamp race on it, so only the flow's own make visits stamps. A check
# that runs beside it names every netlist and database made so far with -o, and make then leaves
# their stamps alone.
made() {
  local file
  local options=()
  for file in build/vpt/synth/vpt.v build/vpt/[1-9]_*.odb; do
    if [ -e "$file" ]; then
      options+=(-o "$file")
    fi
  done
  make "${options[@]}" "$@"
}

function_lane() {
  step function signoff run signoff/vpt.toml --only lock,design,bench,coverage --out build/signoff/ci_function
  step mutants signoff run signoff/vpt.toml --only mutants --out build/signoff/ci_mutants -j 4
}

flow_lane() {
  if ! step synth make synth; then
    not_run early_synth four_state place early_place floorplan_check route check_route routed_netlist \
      equiv scan_shift bad_inputs
    return
  fi
  step early_synth signoff run signoff/vpt.toml --early build/vpt/synth/vpt.v --out build/signoff/ci_early_synth &
  step four_state made four-state &

  if ! step place make place; then
    not_run early_place floorplan_check route check_route routed_netlist equiv scan_shift bad_inputs
    wait
    return
  fi
  step early_place signoff run signoff/vpt.toml --early build/vpt/4_place.def --out build/signoff/ci_early_place &
  step floorplan_check made check-floorplan &

  # The checks after routing judge the flow as far as it went, so they run when the route fails too.
  step route make route
  step check_route make check-route &
  if step routed_netlist made check-netlist; then
    step equiv made equiv &
    step scan_shift made scan-shift &
    step bad_inputs made -j 4 check-bad-inputs &
  else
    not_run equiv scan_shift bad_inputs
  fi
  wait
}

function_lane &
flow_lane &
wait

echo
failures=$(awk '$1 == "FAIL" { print $2 }' "$log_dir/results")
for name in $failures; do
  echo "== last lines of $name"
  tail -n 40 "$log_dir/$name.log"
done
passed=$(grep -c '^PASS' "$log_dir/results")
failed=$(grep -c '^FAIL' "$log_dir/results")
echo
echo "total $((SECONDS - started)) s"
if [ "$failed" -gt 0 ]; then
  echo "failed:" $failures
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
