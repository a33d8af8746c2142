#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

cases=(workload hazards resets widths settings k1 parity short_groups backpressure random empty_lists
       single_groups)
if [ $# -gt 0 ]; then
  cases=("$@")
fi

build=${BENCH_BUILD:-build/bench/sim}
mkdir -p "$build/logs"

# BUILD
sources=(tb/sce_tb.sv tb/cells/*.v $(find rtl -name '*.sv' | sort))
start=$(date +%s%N)
if ! verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module sce_tb -Mdir "$build/obj" -o sce_tb \
    "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi
echo "build $(( ($(date +%s%N) - start) / 1000000 )) ms"

# RUNS
passed=0
failed=0
total_ms=0
for name in "${cases[@]}"; do
  log="$build/logs/$name.log"
  start=$(date +%s%N)
  timeout 600 "$build/obj/sce_tb" +case="$name" +period_ns=1.0 > "$log" 2>&1
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  figure=$(grep -m 1 '^FIGURE throughput_pct' "$log" | awk '{print $3}')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result="FAIL: $(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
  printf '%-16s %3d.%02d s  %-8s %s\n' "$name" $((ms / 1000)) $((ms % 1000 / 10)) "${figure:+$figure%}" "$result"
done

printf 'runs %d.%02d s\n' $((total_ms / 1000)) $((total_ms % 1000 / 10))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
