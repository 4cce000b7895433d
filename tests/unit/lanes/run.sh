#!/bin/sh
# Lane pair unit bench: model vectors, then the bench for one pair per band and for the shared pair.
# Usage: run.sh [--corrupt]   (BUILD_DIR sets the build folder, VERILATE the simulator's build command)
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/lanes}
corrupt=
for option in "$@"; do
  case $option in
    --corrupt) corrupt=--corrupt ;;
    *) echo "unknown option $option"; exit 2 ;;
  esac
done
if [ -z "${VERILATE:-}" ]; then
  echo "VERILATE is not set, so the lanes bench did not run"
  echo "lanes bench: FAIL"
  exit 1
fi
mkdir -p "$build"
status=0
for run in "0 33 1" "1 50 1" "0 20 0" "1 33 0"; do
  set -- $run
  shared=$1
  delay=$2
  gaps=$3
  name=shared$shared-delay$delay
  python3 "$here/make_vectors.py" "$build/$name/vectors" --shared "$shared" $corrupt
  $VERILATE --binary --timing --assert -j 2 -Wno-fatal \
    --top-module lanes_tb -GSHARED="$shared" -GERROR_DELAY="$delay" --Mdir "$build/$name/obj" -o lanes_tb \
    "$here/lanes_tb.sv" "$here/lanes_band_stub.sv" "$repo"/rtl/mf_lanes*.sv "$repo"/rtl/mf_fft32.sv \
    "$repo"/rtl/mf_fft_*.sv "$repo/rtl/mf_clock_gate.sv" "$repo/rtl/mf_sram_64x64.sv" \
    "$repo/rtl/mf_sram_128x64.sv" "$repo/tb/macros/ICGx1_ASAP7_75t_R.sv" \
    "$repo/tb/macros/fakeregfile_64x64.sv" "$repo/tb/macros/fakeregfile_128x64.sv" \
    > "$build/$name/build.log" 2>&1 || {
    cat "$build/$name/build.log"; echo "lanes bench: build failed"; exit 1; }
  "$build/$name/obj/lanes_tb" +vectors="$build/$name/vectors" +gaps="$gaps" > "$build/$name/run.log" 2>&1 || true
  grep -v "^- " "$build/$name/run.log" | tail -n 8
  grep -q "^LANES UNIT PASS" "$build/$name/run.log" || status=1
done
if [ $status -eq 0 ]; then echo "lanes bench: PASS"; else echo "lanes bench: FAIL"; fi
exit $status
