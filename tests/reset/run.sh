#!/bin/sh
# SIM4 is the four-state simulator command, ending in its option that reads a file list.
set -u
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$repo/build/moira_fde/reset_x}
list=${RESET_X_LIST:-$here/reset_x.f}

if [ -z "${SIM4:-}" ]; then
  echo "SIM4 is not set, so the reset simulation did not run"
  echo "RESET X FAIL"
  exit 1
fi

mkdir -p "$build"
cd "$repo"
status=0
$SIM4 "$list" > "$build/reset_x.log" 2>&1 || status=1
cat "$build/reset_x.log"

# a run that ends without its verdict fails
verdict=$(grep '^RESET X ' "$build/reset_x.log" | tail -n 1)
if [ "$verdict" != "RESET X PASS" ]; then
  status=1
fi
if [ $status -ne 0 ] && [ "$verdict" != "RESET X FAIL" ]; then
  echo "RESET X FAIL"
fi
exit $status
