#!/usr/bin/env bash
# Build and run the rt_tile unit bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/tile_rtl/unit}
box_tester=(${BOX_TESTER:-$root/rtl/rt_box_*.sv})
package=${PACKAGE:-$root/rtl/rt_pkg.sv}
seeds=${SEEDS:-"1 2 3"}
cases=${CASES-$(cd "$root/tests/cases" && for folder in */; do [ -f "$folder/meta.txt" ] && printf '%s ' "${folder%/}"; done)}

# Compile the tile with the kit cell models
sources=(
  "$package"
  "$root/tb/models/asap7_cells.sv"
  "$root/rtl/rt_cg.sv"
  "${box_tester[@]}"
  "$root/rtl/rt_tile_arbiter.sv"
  "$root/rtl/rt_tile_credit.sv"
  "$root/rtl/rt_tile_io.sv"
  "$root/rtl/rt_tile_child_ring.sv"
  "$root/rtl/rt_tile_node_step.sv"
  "$root/rtl/rt_node_stack.sv"
  "$root/rtl/rt_leaf_buffer.sv"
  "$root/rtl/rt_slot_state.sv"
  "$root/rtl/rt_phase_sched.sv"
  "$root/rtl/rt_fetch.sv"
  "$root/rtl/rt_leaf_issue.sv"
  "$root/rtl/rt_result.sv"
  "$root/rtl/rt_tile.sv"
  "$root/tests/unit/rt_tile_tb.sv"
)

mkdir -p "$build"
echo "building rt_tile_tb in $build"
verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module rt_tile_tb -Mdir "$build" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

# Run one bench configuration and stop at the first failure
run() {
  local name=$1
  shift
  echo "running $name"
  (cd "$root" && "$build/Vrt_tile_tb" "$@") > "$build/$name.log" 2>&1 || true
  grep -E "^(scene|tree|case|reset|FIGURE)" "$build/$name.log" || true
  if ! grep -q "^BENCH PASS$" "$build/$name.log" || grep -q -E "BENCH FAIL|%Error|Assertion failed" "$build/$name.log"; then
    tail -n 20 "$build/$name.log"
    echo "$name failed"
    exit 1
  fi
  echo "$name passed"
}

# Built-in scenes, one run per seed
for seed in $seeds; do
  run "seed_$seed" "+seed=$seed"
done

# Cases written by the reference model
for name in $cases; do
  run "case_$name" "+case=$name" "+seed=1"
done
