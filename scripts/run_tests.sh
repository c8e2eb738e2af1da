#!/usr/bin/env bash
# Runs every check of the project and fails if any fails or can't run.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

# Quick checks run in order; the long ones then run side by side, each with its own log.
# The crossing check runs last, on the netlist that synth-pack leaves, so that no second
# synthesis runs beside it.
quick=(
  check-tools
  check-pins
  check-flow
  test-pins-bad
  test-signoff
  test-crossings
  lint
  test-model
  test-profile-states
)
long=(
  synth-pack
  test-crc
  test-walker
  test-link
  test-ctx
  test-cmd
  test-stream
  test-backend
  test-io
  test-top-smoke
  test-top-xcheck
  test-top-xcheck-plant
  test-mutations
)
after=(
  check-crossings
)
if [ $# -gt 0 ]; then quick=("$@"); long=(); after=(); fi

logs=build/ci
mkdir -p "$logs"
failed=()

# Targets are looked up once, before anything runs, from make's own database.
known=$(make -qp 2>/dev/null | sed -n 's/^\([a-z][a-z0-9-]*\):.*/\1/p' | sort -u)

run_step() {
  local step=$1 start
  start=$(date +%s)
  if ! grep -qx "$step" <<< "$known"; then
    echo "no such target" > "$logs/$step.log"
    return 2
  fi
  make --no-print-directory "$step" > "$logs/$step.log" 2>&1
  local status=$?
  echo "elapsed $(( $(date +%s) - start )) s" >> "$logs/$step.log"
  return $status
}

run_in_order() {
  local step
  for step in "$@"; do
    echo "=== $step"
    if run_step "$step"; then
      tail -n 3 "$logs/$step.log"
    else
      tail -n 30 "$logs/$step.log"
      echo "=== $step FAILED"
      failed+=("$step")
    fi
  done
}

run_in_order "${quick[@]}"

declare -A pids
for step in "${long[@]}"; do
  run_step "$step" &
  pids[$step]=$!
done
for step in "${long[@]}"; do
  if wait "${pids[$step]}"; then
    echo "=== $step passed"
    tail -n 3 "$logs/$step.log"
  else
    echo "=== $step FAILED"
    tail -n 40 "$logs/$step.log"
    failed+=("$step")
  fi
done

run_in_order "${after[@]}"

if [ ${#failed[@]} -ne 0 ]; then
  echo "FAILED: ${failed[*]}"
  exit 1
fi
echo "all $(( ${#quick[@]} + ${#long[@]} + ${#after[@]} )) steps passed"
