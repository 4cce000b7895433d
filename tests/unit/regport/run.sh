#!/bin/sh
# Register port unit bench: the handshake and both resets against the interface, through the top level's reset synchronizers.
# Usage: run.sh [--regport FILE]   (BUILD_DIR sets the build folder, VERILATE the simulator's build command)
# --regport runs the bench on another copy of mf_regport.sv, such as an older one that must fail.
set -e
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$repo/build/unit/regport}
regport=$repo/rtl/mf_regport.sv
name=rtl
while [ $# -gt 0 ]; do
  case $1 in
    --regport)
      [ -f "${2:-}" ] || { echo "no register port file ${2:-}"; echo "regport bench: FAIL"; exit 2; }
      regport=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); name=given; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
if [ -z "${VERILATE:-}" ]; then
  echo "VERILATE is not set, so the regport bench did not run"
  echo "regport bench: FAIL"
  exit 1
fi
mkdir -p "$build/$name"
echo "register port: $regport"

$VERILATE --binary --timing --assert -j 2 -Wno-fatal \
  --top-module regport_tb --Mdir "$build/$name/obj" -o regport_tb \
  "$here/regport_tb.sv" "$regport" "$repo/rtl/mf_sync.sv" > "$build/$name/build.log" 2>&1 || {
  cat "$build/$name/build.log"; echo "regport bench: build failed"; echo "regport bench: FAIL"; exit 1; }

# every failing check is reported before the bench stops
status=0
"$build/$name/obj/regport_tb" +verilator+error+limit+100000 > "$build/$name/run.log" 2>&1 || status=1
cat "$build/$name/run.log"
grep -q "^REGPORT UNIT PASS" "$build/$name/run.log" || status=1
if [ $status -eq 0 ]; then echo "regport bench: PASS"; else echo "regport bench: FAIL"; fi
exit $status
