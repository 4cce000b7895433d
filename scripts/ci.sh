#!/bin/sh
# Every CI step runs, in three groups side by side: the function checks of
# each release and the layout flow with release 1.1's ECO. The run fails when
# any step fails.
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

# release 1.1: the patched copy, its model tests, reset simulation and
# function sign-off, and the registers that the change touches
eco_function_checks() {
  step eco-source make ECO=eco1 eco-source
  step eco-model python3 -m pytest build/moira_fde_eco1/src/tests/model -q
  step eco-reset-x make ECO=eco1 reset-x
  step eco-synth make ECO=eco1 synth THREADS="$threads"
  step eco-diff make ECO=eco1 build/moira_fde_eco1/diff/unproven.txt
  touch "$logs/eco-ready"
  step eco-signoff-function signoff run signoff/moira_fde_eco1.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out build/signoff/moira_fde_eco1.function
}

layout_checks() {
  step flow make ci-flow THREADS="$threads"
  step early make early
  step final make final THREADS="$threads"
  # the patched copy and its reference netlist come from the group above
  while [ ! -f "$logs/eco-ready" ]; do sleep 5; done
  step eco make ECO=eco1 final THREADS="$threads"
  step eco-checks make ECO=eco1 check-route check-floorplan eco-clock-slew scan-shift
  step eco-equivalence make ECO=eco1 equiv
  step targets make check-targets
  step views sh -c 'make -j3 VIEW_THREADS=2 handoff-1.0 && make check-views'
  step scan-shift make scan-shift
  step equivalence make equiv
}

# release 1.0's synthesis comes first, since both layout groups read it
step synth make synth THREADS="$threads"
function_checks &
eco_function_checks &
layout_checks &
wait

cat "$logs/results"
passed=$(grep -c '^pass' "$logs/results")
failed=$(grep -c '^FAIL' "$logs/results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
