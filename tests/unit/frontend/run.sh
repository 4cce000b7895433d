#!/bin/sh
# usage: run.sh [--corrupt]   (BUILD_DIR sets the build folder, VERILATE the simulator's build command)
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/frontend}
corrupt=
for option in "$@"; do
  case $option in
    --corrupt) corrupt=--corrupt ;;
    *) echo "unknown option $option"; exit 2 ;;
  esac
done
if [ -z "${VERILATE:-}" ]; then
  echo "VERILATE is not set, so the frontend bench did not run"
  echo "frontend bench: FAIL"
  exit 1
fi
mkdir -p "$build"

# vectors: transform input from the ADC words, and a set with extreme spectra for the stand-in
python3 "$here/make_vectors.py" "$build/vectors" $corrupt
python3 "$here/make_vectors.py" "$build/vectors_played" --played-spectrum $corrupt

rtl="$repo/rtl/mf_input.sv $repo/rtl/mf_reorder.sv $repo/rtl/mf_split.sv $repo/rtl/mf_split_lane.sv
  $repo/rtl/mf_split_twiddle.sv $repo/rtl/mf_split_product.sv $repo/rtl/mf_clock_gate.sv
  $repo/rtl/mf_sram_64x64.sv $repo/rtl/mf_sram_128x64.sv $repo/tb/macros/ICGx1_ASAP7_75t_R.sv
  $repo/tb/macros/fakeregfile_64x64.sv $repo/tb/macros/fakeregfile_128x64.sv"

build_bench() {
  name=$1
  shift
  if ! $VERILATE --binary --timing --assert -j 2 -Wno-fatal --top-module tb_frontend \
      --Mdir "$build/$name" -o tb_frontend "$here/tb_frontend.sv" "$@" $rtl \
      > "$build/$name.log" 2>&1; then
    cat "$build/$name.log"
    echo "frontend bench: FAIL (build of $name)"
    exit 1
  fi
}

build_bench fft64 -DREAL_FFT $(ls "$repo"/rtl/mf_fft*.sv)
build_bench playback "$here/fft64_playback.sv"

status=0
run_bench() {
  echo "$1, enable gaps $3"
  if ! "$build/$1/tb_frontend" +vectors="$build/$2" +gaps=$3 > "$build/$1_$3.log" 2>&1; then
    status=1
  fi
  grep -v '^- ' "$build/$1_$3.log"
}
run_bench fft64 vectors 1
run_bench fft64 vectors 0
run_bench playback vectors_played 1

if [ $status -eq 0 ]; then
  echo "frontend bench: PASS"
else
  echo "frontend bench: FAIL"
fi
exit $status
