#!/bin/sh
# Counts each register file's clocked, read and written cycles in bench run workload, then estimates the power that
# a clock gate per macro port saves.
# VERILATE is the simulator's build command, which takes Verilator's options. BUILD_DIR sets the build folder, and
# SOURCE_DIR a copy of the design and bench to measure instead of the working tree.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
source=${SOURCE_DIR:-$repo}
build=${BUILD_DIR:-$repo/build/power}

fail() {
  echo "$1"
  echo "PORT POWER FAIL"
  exit 1
}

[ -n "${VERILATE:-}" ] || fail "VERILATE is not set, so the bench was not built"
[ -f "$source/design.json" ] || fail "no design.json in $source"
mkdir -p "$build" && build=$(cd "$build" && pwd) || fail "cannot make $build"

# the design and bench files, and the main clock's period, as the bench definition gives them
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print(" ".join(design["files"] + design["bench"]["files"]))' \
  "$source/design.json") || fail "cannot read the file list of $source/design.json"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$source/design.json") \
  || fail "cannot read the main clock of $source/design.json"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$source/design.json")

cd "$source" || fail "cannot enter $source"
# shellcheck disable=SC2086
$VERILATE --binary --timing -j 2 -Wno-fatal --top-module "$top" --Mdir "$build/obj" -o bench \
  tb/macros/ICGx1_ASAP7_75t_R.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv \
  $files "$here/port_counter.sv" > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; fail "the bench did not build"; }

# bench run workload as the power item runs it: from the root, with the main clock's period last
"$build/obj/bench" +test=workload +period_ns="$period" > "$build/run.log" 2>&1
grep -E '^(FIGURE|BENCH)' "$build/run.log"
grep -q '^BENCH PASS' "$build/run.log" || fail "bench run workload did not pass"
grep '^port counts ' "$build/run.log" > "$build/counts.txt"

python3 "$here/estimate.py" "$build/counts.txt" > "$build/estimate.txt" || { cat "$build/estimate.txt"; fail "no estimate"; }
cat "$build/estimate.txt"
echo "PORT POWER PASS"
