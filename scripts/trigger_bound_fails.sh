#!/usr/bin/env bash
# Trigger latency bound on a delayed copy
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
work="${TRIGGER_BOUND_DIR:-build/trigger_bound}"
patch_file=tests/cases/trigger_delay.patch
plusargs="+test=registers"
message="trigger latency: trig_out\[[01]\] gave no pulse"

fail() {
  echo "trigger_bound: FAIL $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in design.json "$patch_file" tests/unit/icg_cell_model.sv models/fakeram_256x64.v models/fakeregfile_64x64.v; do
  test -f "$file" || fail "missing $file"
done

# Read the file lists, the run and the first clock's period from the design file
read_design() {
  python3 - "$1" <<'PYTHON'
import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1].split("."):
    value = value[int(key)] if key.isdigit() else value[key]
for item in value if isinstance(value, list) else [value]:
    print(item)
PYTHON
}
mapfile -t rtl_files < <(read_design files)
mapfile -t rtl_includes < <(read_design inc)
mapfile -t bench_files < <(read_design bench.files)
mapfile -t bench_includes < <(read_design bench.inc)
period=$(read_design clocks.0.period_ns)
[ "${#rtl_files[@]}" -gt 0 ] && [ "${#bench_files[@]}" -gt 0 ] && [ -n "$period" ] || fail "design.json lacks a file list or a clock"
read_design bench.plusargs | grep -qx -- "$plusargs" || fail "design.json has no bench run $plusargs"
includes=()
for dir in "${rtl_includes[@]}" "${bench_includes[@]}"; do
  includes+=("-I$dir")
done

# Copy the RTL, build the bench on it and run the trigger run
build_and_run() {
  copy="$work/$1"
  rm -rf "$copy"
  mkdir -p "$copy"
  cp --parents "${rtl_files[@]}" "$copy/"
  if [ "$1" = delayed ]; then
    echo "trigger_bound: applying $patch_file"
    patch -p1 --batch --forward -d "$copy" < "$patch_file" > "$copy/patch.log" 2>&1 \
      || { cat "$copy/patch.log"; fail "$patch_file does not apply"; }
  fi

  # Compile the model without optimization, since the largest generated file takes minutes at -Os and the run
  # is short
  echo "trigger_bound: building the bench on the $1 copy"
  verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module pcs_monitor_tb -MAKEFLAGS OPT_FAST=-O0 \
    -Mdir "$copy/obj" "${includes[@]}" models/fakeram_256x64.v models/fakeregfile_64x64.v \
    tests/unit/icg_cell_model.sv "${rtl_files[@]/#/$copy/}" "${bench_files[@]}" > "$copy/build.log" 2>&1 \
    || { tail -20 "$copy/build.log"; fail "the bench did not build on the $1 copy"; }

  echo "trigger_bound: running $plusargs on the $1 copy"
  status=0
  timeout 120 "$copy/obj/Vpcs_monitor_tb" $plusargs "+period_ns=$period" > "$copy/run.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "the run on the $1 copy timed out"
}

# Expect a clean pass on the copy as it is
build_and_run unchanged
if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$copy/run.log" || grep -q "BENCH FAIL\|%Error" "$copy/run.log"; then
  tail -20 "$copy/run.log"
  fail "the unchanged copy did not pass $plusargs (exit $status)"
fi
grep "ns\] trigger [01]:" "$copy/run.log" || true
grep -q "ns\] trigger [01]: [1-9][0-9]* pulses" "$copy/run.log" || fail "the unchanged copy gave no trigger pulse"
echo "trigger_bound: the unchanged copy passed"

# Expect the assertion to stop the delayed copy
build_and_run delayed
if [ "$status" -eq 0 ] || ! grep -q "$message" "$copy/run.log"; then
  tail -20 "$copy/run.log"
  fail "the delayed copy did not fail on the latency assertion (exit $status)"
fi
grep -m 1 "$message" "$copy/run.log"
echo "trigger_bound: PASS the latency assertion fired on the delayed copy only"
