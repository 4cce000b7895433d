#!/bin/sh
# Every CI step runs, in two groups side by side: the function checks and the
# layout flow. The run fails when any step fails.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
threads=${THREADS:-8}

step() {
  name=$1
  shift
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "pass $name" >> "$logs/results"
  else
    echo "FAIL $name" >> "$logs/results"
  fi
  tail -n 3 "$logs/$name.log" | sed "s/^/[$name] /"
}

function_checks() {
  step model python3 -m pytest tests/model -q
  step unit-fft make unit-fft
  step unit-frontend make unit-frontend
  step unit-band make unit-band
  step unit-lanes make unit-lanes
  step reset-x make reset-x
  step signoff-function signoff run signoff/moira_fde.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/moira_fde.function
}

layout_checks() {
  step flow make ci-flow THREADS="$threads"
  step early make early
  step final make final THREADS="$threads"
  step targets make check-targets
  step views sh -c 'make -j3 VIEW_THREADS=2 handoff && make check-views'
  step scan-shift make scan-shift
  step equivalence make equiv
}

function_checks &
layout_checks &
wait

cat "$logs/results"
passed=$(grep -c '^pass' "$logs/results")
failed=$(grep -c '^FAIL' "$logs/results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
