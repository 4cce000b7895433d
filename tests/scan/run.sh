#!/bin/sh
# Scan shift through every chain of the routed netlist, in the simulator with the kit's cell models.
# VERILATE is the simulator's build command, which takes Verilator's options.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlist=${SCAN_NETLIST:-$repo/build/moira_fde/final/moira_fde.v}
build=${SCAN_BUILD:-$repo/build/moira_fde/scan_shift}
threads=${SCAN_THREADS:-4}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "$1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

[ -n "${VERILATE:-}" ] || fail "VERILATE is not set, so the bench was not built"
[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$build/cells"

# work on a copy, since the flow may rewrite the netlist meanwhile, and leave
# out the fill, decap and tap cells, which have no function and only slow the build
grep -v -E '^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);$' "$netlist" > "$build/moira_fde.v" \
  || fail "cannot copy $netlist"
echo "netlist $netlist"

status=0
python3 "$here/trace_chains.py" "$build/moira_fde.v" "$build/scan_chains.svh" || status=1

# the kit models only the R flavour, so the L and SL cells get renamed copies
models="$here/seq_cells.sv"
for file in "$cells"/asap7sc7p5t_AO_*.v "$cells"/asap7sc7p5t_OA_*.v "$cells"/asap7sc7p5t_INVBUF_*.v \
  "$cells"/asap7sc7p5t_SIMPLE_*.v; do
  models="$models $file"
  for flavour in L SL; do
    copy="$build/cells/${flavour}_$(basename "$file")"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
    models="$models $copy"
  done
done

start=$(date +%s)
# shellcheck disable=SC2086
$VERILATE --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$build/obj" -o scan_shift \
  -I"$build" "$repo/tb/macros/fakeregfile_64x64.sv" "$repo/tb/macros/fakeregfile_128x64.sv" \
  $models "$build/moira_fde.v" "$here/scan_shift_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; fail "the bench did not build"; }
built=$(date +%s)
echo "build $((built - start)) s"

"$build/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$build/run.log" 2>&1 || status=1
grep -E '^chain ' "$build/run.log"
echo "run $(($(date +%s) - built)) s"

verdict=$(grep '^SCAN SHIFT ' "$build/run.log" | tail -n 1)
[ "$verdict" = "SCAN SHIFT PASS" ] || status=1
if [ $status -ne 0 ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi
echo "SCAN SHIFT PASS"
