#!/bin/bash
# Output path unit tests

set -u -o pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$repo/build/output_unit}
units=${*:-descrambler block_decoder trigger_unit tap_counters capture_ring}
cpus=${CPUS:-0,1}
simulator=${SIMULATOR:-verilator}
failed=0

# Stop at once if a tool is missing
case $simulator in
  verilator) tools="verilator" ;;
  icarus)    tools="iverilog vvp" ;;
  *)         echo "FAIL: unknown simulator $simulator"; exit 1 ;;
esac
for tool in $tools python3 taskset timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# Compare the keystream words in the testbench with the reference script
echo "keystream: comparing descrambler_tb with scrambler_keystream.py"
words=$(python3 "$repo/tests/unit/scrambler_keystream.py" 3 | sed 's/.*: //')
if [ -z "$words" ]; then
  echo "FAIL: scrambler_keystream.py printed nothing"
  failed=1
fi
for word in $words; do
  if ! grep -q "$word" "$repo/tests/unit/descrambler_tb.sv"; then
    echo "FAIL: keystream word $word is not in descrambler_tb.sv"
    failed=1
  fi
done

for unit in $units; do
  sources="$repo/rtl/pcs_pkg.sv"
  case $unit in
    tap_counters)
      sources="$sources $repo/rtl/clock_gate.sv $repo/tests/unit/icg_cell_model.sv" ;;
    capture_ring)
      sources="$sources $repo/rtl/clock_gate.sv $repo/rtl/capture_ram.sv $repo/models/fakeram_256x64.v"
      sources="$sources $repo/tests/unit/icg_cell_model.sv" ;;
  esac
  sources="$sources $repo/rtl/$unit.sv $repo/tests/unit/${unit}_tb.sv"

  echo "$unit: building with $simulator"
  work=$build/$unit/$simulator
  mkdir -p "$work"
  if [ $simulator = verilator ]; then
    taskset -c $cpus verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module ${unit}_tb -Mdir "$work/obj" $sources > "$work/build.log" 2>&1
    built=$?
    run="$work/obj/V${unit}_tb"
  else
    taskset -c $cpus iverilog -g2012 -s ${unit}_tb -o "$work/${unit}_tb.vvp" $sources > "$work/build.log" 2>&1
    built=$?
    run="vvp -n $work/${unit}_tb.vvp"
  fi
  if [ $built -ne 0 ]; then
    echo "FAIL: $unit did not build, see $work/build.log"
    failed=1
    continue
  fi

  echo "$unit: running"
  taskset -c $cpus timeout 600 $run > "$work/run.log" 2>&1
  status=$?
  grep "^${unit}_tb:\|^ERROR" "$work/run.log" | head -20
  if [ $status -ne 0 ] || ! grep -q "^PASS$" "$work/run.log"; then
    echo "FAIL: $unit (exit $status)"
    failed=1
  else
    echo "PASS: $unit"
  fi
done

if [ $failed -ne 0 ]; then
  echo "unit tests FAILED"
  exit 1
fi
echo "unit tests passed"
