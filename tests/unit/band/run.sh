#!/bin/sh
# Writes model vectors for the three bands and runs the band unit bench.
# Usage: run.sh [--corrupt]   (BUILD_DIR sets the build folder, VERILATE the simulator's build command)
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/band}
corrupt=
vectors=vectors
for option in "$@"; do
  case $option in
    --corrupt) corrupt=--corrupt; vectors=vectors_corrupt ;;
    *) echo "unknown option $option"; exit 2 ;;
  esac
done
if [ -z "${VERILATE:-}" ]; then
  echo "VERILATE is not set, so the band bench did not run"
  echo "band bench: FAIL"
  exit 1
fi
mkdir -p "$build"
python3 "$here/make_vectors.py" "$build/$vectors" --blocks 160 $corrupt
$VERILATE --binary --timing --assert -j 2 -Wno-fatal \
  --top-module band_tb --Mdir "$build/obj" -o band_tb \
  "$here/band_tb.sv" "$repo"/rtl/mf_band*.sv "$repo"/rtl/mf_fft*.sv \
  "$repo/rtl/mf_clock_gate.sv" "$repo/rtl/mf_sram_64x64.sv" "$repo/rtl/mf_sram_128x64.sv" \
  "$repo/tb/macros/ICGx1_ASAP7_75t_R.sv" "$repo/tb/macros/fakeregfile_64x64.sv" \
  "$repo/tb/macros/fakeregfile_128x64.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"; echo "band bench: build failed"; exit 1; }
status=0
"$build/obj/band_tb" +vectors="$build/$vectors" +blocks=160 | tee "$build/run.log" || status=1
grep -q "^BAND UNIT PASS" "$build/run.log" || status=1
if [ $status -eq 0 ]; then echo "band bench: PASS"; else echo "band bench: FAIL"; fi
exit $status
