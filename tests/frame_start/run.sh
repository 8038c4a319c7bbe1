#!/usr/bin/env bash
# Planted FRAME_START faults against the bench
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/frame-start
if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=(tests/frame_start/*.patch)
fi

rm -rf "$out"
mkdir -p "$out"

finish() {
  echo "frame-start: $1"
  exit "$2"
}

# Copy of the sources
# The clean bench and every fault build from one copy, so that an edit in
# the tree while the script runs reaches none of them.
mkdir -p "$out/src/tests"
cp -R rtl tb design.json "$out/src/"
cp -R tests/cases "$out/src/tests/"

# The bench's sources in the order of design.json, with the RTL of the
# folder given. The RTL is compiled at -O0, since one large initial block
# takes minutes to optimize, and the model runs on a pinned two threads.
build_bench() {
  local dir=$1
  local sources
  sources=$(python3 - "$out/src" "$dir/rtl" <<'PYTHON'
import json
import os
import sys

src, rtl = sys.argv[1:]
design = json.load(open(os.path.join(src, "design.json")))
files = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in design["files"]]
bench = [os.path.join(src, name) for name in design["bench"]["files"]]
print(" ".join(files + bench))
PYTHON
  )
  verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --threads 2 \
    --output-groups 4 --output-split-cfuncs 1000 \
    --Mdir "$dir/obj" --prefix Vbench --top-module rmsc_tb -o bench \
    tests/frame_start/icg_cell.sv "$out/src"/tb/models/*.sv $sources > "$dir/build.log" 2>&1 \
    && make -s -C "$dir/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$dir/build.log" 2>&1
}

# One run by its name in sign-off's form (test=stalls,seed=1). Prints pass,
# fail, hang or the reason that the run gave no verdict.
run_bench() {
  local dir=$1
  local name=$2
  local log="$dir/run.$name.log"
  local plusargs
  local status=0
  local verdict
  plusargs=$(echo "+$name" | sed 's/,/ +/g')
  timeout 300 "$dir/obj/bench" +verilator+seed+1 $plusargs +cases="$out/src/tests/cases" +period_ns=0.889 \
    > "$log" 2>&1 || status=$?
  if [ $status -eq 124 ]; then
    echo hang
    return
  fi
  if [ ! -s "$log" ]; then
    echo "no log"
    return
  fi
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  case "$verdict" in
    "BENCH PASS") [ $status -eq 0 ] && echo pass || echo "exit $status after BENCH PASS" ;;
    "BENCH FAIL"*) echo fail ;;
    *) echo "no verdict, exit $status" ;;
  esac
}

# Clean bench, every run
mkdir -p "$out/clean"
cp -R "$out/src/rtl" "$out/clean/rtl"
if ! build_bench "$out/clean"; then
  tail -n 20 "$out/clean/build.log"
  finish "FAIL, the clean bench does not build" 1
fi
runs=$(python3 - "$out/src/design.json" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[1]))
print(" ".join(",".join(word.lstrip("+") for word in entry.split()) for entry in design["bench"]["plusargs"]))
PYTHON
)
for name in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
  run_bench "$out/clean" "$name" > "$out/clean/result.$name" &
done
wait
clean_failed=0
for name in $runs; do
  result=$(cat "$out/clean/result.$name" 2> /dev/null || echo "no result")
  if [ "$result" != pass ]; then
    echo "clean bench: $name gave $result ($out/clean/run.$name.log)"
    clean_failed=1
  fi
done
if [ $clean_failed -ne 0 ]; then
  finish "FAIL, the clean bench does not pass" 1
fi
echo "clean bench: $(echo $runs | wc -w) runs pass"

# One fault: a copy of the RTL with its patch, one build, then each run that
# its header names. A fault is caught when every named run fails or hangs.
test_fault() {
  local patch=$1
  local name
  local dir
  local named
  local result
  local caught=1
  local results=""
  name=$(basename "$patch" .patch)
  dir="$out/faults/$name"
  mkdir -p "$dir"
  cp -R "$out/src/rtl" "$dir/rtl"

  named=$(sed -n 's/^Runs: *//p' "$patch" | head -n 1)
  if [ -z "$named" ]; then
    echo "$name: MISSED, the patch names no run" > "$dir/verdict"
    return
  fi
  if ! patch -p1 -d "$dir" --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch" > "$dir/patch.log" 2>&1 \
      || grep -qiE 'offset|fuzz|fail|reject|reversed|malformed' "$dir/patch.log"; then
    echo "$name: MISSED, the patch does not apply cleanly ($dir/patch.log)" > "$dir/verdict"
    return
  fi
  if diff -rq "$out/src/rtl" "$dir/rtl" > /dev/null; then
    echo "$name: MISSED, the patch changes no RTL" > "$dir/verdict"
    return
  fi
  if ! build_bench "$dir"; then
    echo "$name: MISSED, the bench does not build ($dir/build.log)" > "$dir/verdict"
    return
  fi

  for run in $named; do
    result=$(run_bench "$dir" "$run")
    results="$results $run $result,"
    case "$result" in
      fail|hang) ;;
      *) caught=0 ;;
    esac
  done
  if [ $caught -eq 1 ]; then
    echo "$name: caught,${results%,}" > "$dir/verdict"
  else
    echo "$name: MISSED,${results%,}" > "$dir/verdict"
  fi
}

# Two faults at a time, each building with two jobs
for patch in "${faults[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n || true
  done
  test_fault "$patch" &
done
wait

missed=0
for patch in "${faults[@]}"; do
  verdict="$out/faults/$(basename "$patch" .patch)/verdict"
  if [ -f "$verdict" ]; then
    cat "$verdict"
    grep -q ': caught,' "$verdict" || missed=$((missed + 1))
  else
    echo "$(basename "$patch" .patch): MISSED, no verdict"
    missed=$((missed + 1))
  fi
done

if [ $missed -ne 0 ]; then
  finish "FAIL, $missed of ${#faults[@]} faults missed" 1
fi
finish "PASS, ${#faults[@]} of ${#faults[@]} faults caught" 0
