#!/usr/bin/env bash
# Build and run the rt_array developer bench under Verilator.
# TILE_MODEL names another rt_tile source to build against (default rtl/rt_tile.sv),
# SEED and READY (percent of cycles with ready high at the port models) vary the run.
# Usage: tests/unit/run_array_dev.sh [test ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/rt_array}
tile_model=${TILE_MODEL:-$root/rtl/rt_tile.sv}
threads=${THREADS:-4}
seed=${SEED:-1}
ready=${READY:-70}

if [ ! -f "$tile_model" ]; then
  echo "run_array_dev: no rt_tile source at $tile_model" >&2
  exit 1
fi

# Collect the RTL, the package first, with the chosen tile
sources=("$root/rtl/rt_pkg.sv")
for file in "$root"/rtl/*.sv; do
  case "$(basename "$file")" in
    rt_pkg.sv) ;;
    rt_tile.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=("$tile_model")

mkdir -p "$build"
echo "run_array_dev: building in $build against $tile_model"
verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-SYNCASYNCNET \
  --top-module rt_array_dev_tb --Mdir "$build/obj" -o dev_bench \
  "$root/tb/models/asap7_cells.sv" "${sources[@]}" "$root/tests/unit/rt_array_dev_tb.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "run_array_dev: build failed"; exit 1; }

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(basic full latency regs badtag badtraffic power cancel timeout lost reset axireset)
fi

failed=0
for test in "${tests[@]}"; do
  log="$build/$test.log"
  echo "run_array_dev: running $test"
  if "$build/obj/dev_bench" "+test=$test" "+seed=$seed" "+ready=$ready" > "$log" 2>&1 && grep -q "^DEV PASS" "$log" && ! grep -q "DEV FAIL\|Assertion failed\|%Error" "$log"; then
    echo "run_array_dev: $test passed ($(grep -c . "$log") lines)"
  else
    echo "run_array_dev: $test FAILED, see $log"
    grep -m 5 "DEV FAIL\|Assertion\|%Error" "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_array_dev: $failed of ${#tests[@]} tests failed"
  exit 1
fi
echo "run_array_dev: all ${#tests[@]} tests passed"
