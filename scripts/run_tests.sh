#!/usr/bin/env bash
# Runs every check of the project in order and fails on the first that fails or can't run.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

steps=(
  check-tools
  lint
  check-pins
  check-flow
  test-pins-bad
  test-model
  test-crc
  test-walker
  test-link
  test-ctx
  test-cmd
  test-stream
  test-backend
  test-io
  test-top-smoke
  synth-pack
  test-mutations
)
if [ $# -gt 0 ]; then steps=("$@"); fi

failed=()
for step in "${steps[@]}"; do
  if ! make -n "$step" >/dev/null 2>&1; then
    echo "=== $step: no such target, counted as a failure"
    failed+=("$step (missing)")
    continue
  fi
  echo "=== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    echo "=== $step FAILED after $(( $(date +%s) - start )) s"
    failed+=("$step")
  fi
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "FAILED: ${failed[*]}"
  exit 1
fi
echo "all ${#steps[@]} steps passed"
