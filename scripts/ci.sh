#!/bin/sh
# Every CI step runs, in three groups side by side: the simulations, the
# sign-off command's function checks and the layout flow. The run fails when
# any step fails. BUILD sets the build folder, which holds every result.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build/moira_fde}
logs=$build/ci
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

simulations() {
  step model python3 -m pytest tests/model -q
  step unit-fft make unit-fft BUILD="$build"
  step unit-frontend make unit-frontend BUILD="$build"
  step unit-band make unit-band BUILD="$build"
  step unit-lanes make unit-lanes BUILD="$build"
  step unit-sram make unit-sram BUILD="$build"
  step unit-regport make unit-regport BUILD="$build"
  step reset-x make reset-x BUILD="$build"
}

function_checks() {
  step signoff-function signoff run signoff/moira_fde.toml -j 4 \
    --only lock,design,bench,coverage,mutants --out "$build/signoff_function"
}

layout_checks() {
  step flow make ci-flow BUILD="$build" THREADS="$threads"
  step early make early BUILD="$build" THREADS="$threads" EARLY_DIR="$build/signoff_early"
  step final make final BUILD="$build" THREADS="$threads"
  step scan-shift make scan-shift BUILD="$build" THREADS="$threads"
  step equivalence make equiv BUILD="$build" THREADS="$threads"
  step targets make check-targets BUILD="$build" THREADS="$threads"
}

simulations &
function_checks &
layout_checks &
wait

cat "$logs/results"
passed=$(grep -c '^pass' "$logs/results")
failed=$(grep -c '^FAIL' "$logs/results")
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
