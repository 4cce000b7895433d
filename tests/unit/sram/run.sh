#!/bin/sh
# Register-file wrapper unit bench: macro clock edges per cycle and read data against a reference memory.
# Usage: run.sh [--corrupt] [--wrappers DIR]   (BUILD_DIR sets the build folder, VERILATE the simulator's build command)
# --corrupt runs the bench on copies of the wrappers whose read gate ignores the pin read enable, which must fail.
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/sram}
wrappers=$repo/rtl
name=rtl
corrupt=0
while [ $# -gt 0 ]; do
  case $1 in
    --corrupt) corrupt=1; name=corrupt ;;
    --wrappers) wrappers=$(cd "$2" && pwd); name=wrappers; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
if [ -z "${VERILATE:-}" ]; then
  echo "VERILATE is not set, so the sram bench did not run"
  echo "sram bench: FAIL"
  exit 1
fi
mkdir -p "$build/$name"

# read gate enabled by the wrapper's enable term alone
if [ $corrupt -eq 1 ]; then
  for size in 64x64 128x64; do
    sed 's/((enable | reset) & pin_read_enable_q)/(enable | reset)/' "$wrappers/mf_sram_$size.sv" \
      > "$build/$name/mf_sram_$size.sv"
    if cmp -s "$wrappers/mf_sram_$size.sv" "$build/$name/mf_sram_$size.sv"; then
      echo "no read gate enable found in mf_sram_$size.sv"
      echo "sram bench: FAIL"
      exit 1
    fi
  done
  wrappers=$build/$name
fi

$VERILATE --binary --timing --assert -j 2 -Wno-fatal \
  --top-module sram_tb --Mdir "$build/$name/obj" -o sram_tb \
  "$here/sram_tb.sv" "$here/sram_wrapper_check.sv" "$repo/rtl/mf_clock_gate.sv" \
  "$wrappers/mf_sram_64x64.sv" "$wrappers/mf_sram_128x64.sv" "$repo/tb/macros/ICGx1_ASAP7_75t_R.sv" \
  "$repo/tb/macros/fakeregfile_64x64.sv" "$repo/tb/macros/fakeregfile_128x64.sv" > "$build/$name/build.log" 2>&1 || {
  cat "$build/$name/build.log"; echo "sram bench: build failed"; exit 1; }
status=0
"$build/$name/obj/sram_tb" > "$build/$name/run.log" 2>&1 || status=1
cat "$build/$name/run.log"
grep -q "^SRAM UNIT PASS" "$build/$name/run.log" || status=1
if [ $status -eq 0 ]; then echo "sram bench: PASS"; else echo "sram bench: FAIL"; fi
exit $status
