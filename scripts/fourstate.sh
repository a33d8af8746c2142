#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

self_test=0
if [ "${1:-}" = "--self-test" ]; then
  self_test=1
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--self-test]" >&2
  exit 2
fi

root=build/own/fourstate
mkdir -p "$root"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# One run: build from the RTL tree in $1 and print the bench verdict
run() {
  local rtl_root=$1
  local area=$2
  local sources=()
  for file in $files; do
    sources+=("$rtl_root/$file")
  done
  sources+=("$rtl_root"/rtl/macros/*.sv tb/cells/*.v tb/fourstate_tb.sv)

  mkdir -p "$area"
  if ! iverilog -g2012 -o "$area/fourstate.vvp" -s fourstate_tb "${sources[@]}" > "$area/build.log" 2>&1; then
    grep -m 20 -i error "$area/build.log"
    echo "FOURSTATE FAIL: build failed, see $area/build.log"
    return 1
  fi
  timeout 600 vvp -n "$area/fourstate.vvp" > "$area/run.log" 2>&1
  grep -E '^(phase|samples|FOURSTATE|BENCH)' "$area/run.log" | head -n 40
  grep -q '^FOURSTATE PASS$' "$area/run.log"
}

if [ "$self_test" -eq 0 ]; then
  run . "$root/design"
  exit $?
fi

# SELF-TEST
# The reset of the activation buffer's slot-valid flags is taken out of a copy of the RTL. The
# flags then stay unknown after power-up, and so does the idle status that reads them.
mutant=$root/mutant
rm -rf "$mutant"
mkdir -p "$mutant"
cp -r rtl "$mutant/rtl"
sed -i "/^      complete_q <= '0;\$/d" "$mutant/rtl/tile/tile_act_buffer.sv"
if cmp -s rtl/tile/tile_act_buffer.sv "$mutant/rtl/tile/tile_act_buffer.sv"; then
  echo "FOURSTATE SELF-TEST FAIL: the mutation did not apply"
  exit 1
fi
diff rtl/tile/tile_act_buffer.sv "$mutant/rtl/tile/tile_act_buffer.sv"

if run "$mutant" "$mutant/sim"; then
  echo "FOURSTATE SELF-TEST FAIL: the run passed a copy without the slot-valid reset"
  exit 1
fi
echo "FOURSTATE SELF-TEST PASS: the run failed the mutated copy as expected"
