#!/bin/sh
# Build and run the box tester unit bench
# With no arguments it runs the model's vectors with gaps of up to 0, 3 and
# 6 idle cycles between nodes; otherwise it runs once with the arguments.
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

# Run once, passing only on a verdict line with no failure
run() {
  echo "running with $*"
  "$build/rt_box_tester_tb" "$@" | tee "$build/run.log"
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 | grep -q ' 0 failed$'
}

if [ $# -gt 0 ]; then
  run "$@"
else
  run +gap=0 +seed=1
  run +gap=3 +seed=2
  run +gap=6 +seed=3
fi
echo "box tester bench passed"
