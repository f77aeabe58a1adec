#!/bin/sh
# Build and run the box tester unit bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="${BOX_BENCH_DIR:-$root/build/unit/box_tester}"
mkdir -p "$build"
cd "$root"

echo "building rt_box_tester_tb in $build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module rt_box_tester_tb -Mdir "$build" -o rt_box_tester_tb \
  rtl/rt_pkg.sv rtl/rt_box_*.sv tests/unit/rt_box_tester_tb.sv > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; echo "build failed"; exit 1; }

echo "running with $*"
"$build/rt_box_tester_tb" "$@" | tee "$build/run.log"

# Pass only on a verdict line with no failure
grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -q ' 0 failed$'
