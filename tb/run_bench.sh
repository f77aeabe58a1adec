#!/usr/bin/env bash
# Array bench runs
set -u

# Take the settings from the environment
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
period_ns=${PERIOD_NS:-1.041667}
jobs=${BENCH_JOBS:-4}
top=${BENCH_TOP:-rt_array_tb}

# Name the package and let Verilator find every other module by its file name
rtl_dir=${BENCH_RTL:-rtl}
rtl=("$rtl_dir/rt_pkg.sv" -y "$rtl_dir" +libext+.sv)
bench=(tb/rt_tb_pkg.sv)
for file in tb/*.sv; do
  [ "$file" = tb/rt_tb_pkg.sv ] || bench+=("$file")
done

# Add the kit cell models, which sign-off brings on its own
bench=(tb/models/asap7_cells.sv "${bench[@]}")

# Build, unless asked to reuse the last build
mkdir -p "$build"
if [ -n "${BENCH_NO_BUILD:-}" ] && [ -x "$build/obj/$top" ]; then
  echo "reusing the bench in $build"
else
  echo "building the bench in $build"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
      --top-module "$top" --Mdir "$build/obj" -o "$top" \
      "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
    grep -m 5 "%Error" "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Run the entries given as arguments, else every line of tb/runs.txt. Another top,
# such as rt_array_box_tb, has no list here and needs its runs as arguments.
if [ $# -gt 0 ]; then
  entries=$(printf '%s\n' "$@")
elif [ "$top" != rt_array_tb ]; then
  echo "give the runs of $top as arguments, for example +first=0 +count=500"
  exit 1
else
  entries=$(cat tb/runs.txt)
fi

# Run each entry from the project root
passed=0
failed=0
while IFS= read -r entry || [ -n "$entry" ]; do
  [ -n "$entry" ] || continue
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g')
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $entry +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-24s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL %-24s %6.1f s  %s\n' "$name" "$seconds" "$log"
    grep -m 3 -E '^ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/     /'
  fi
done <<< "$entries"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
