#!/bin/bash
# Lint, build and run the arrival path unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/arrival_unit
mkdir -p "$build"
cd "$build"

rtl=$root/rtl
units="tap_receiver tap_reader syndrome_unit"
status=0

# Lint each unit alone; warnings are shown, and anything else that stops the lint fails it
for unit in $units; do
  echo "lint $unit"
  if ! verilator --lint-only -Wall -Wno-UNUSEDPARAM "$rtl/pcs_pkg.sv" "$rtl/sync_cell.sv" "$rtl/clock_gate.sv" \
       "$root/tests/unit/icg_cell_model.sv" "$rtl/$unit.sv" --top-module "$unit" > "lint_$unit.log" 2>&1; then
    grep -E '^%Warning' "lint_$unit.log" || true
    if ! grep -q '^%Warning' "lint_$unit.log" || grep -E '^%Error' "lint_$unit.log" | grep -qv 'Exiting due to'; then
      cat "lint_$unit.log"
      echo "FAIL lint $unit"
      status=1
    fi
  fi
done

# Build and run each testbench
sources="$rtl/pcs_pkg.sv $rtl/sync_cell.sv $rtl/clock_gate.sv $root/tests/unit/icg_cell_model.sv
         $rtl/tap_receiver.sv $rtl/tap_reader.sv $rtl/syndrome_unit.sv $rtl/tap_buffer.sv $rtl/store_ram.sv
         $root/models/fakeregfile_64x64.v $root/models/fakeram_256x64.v"
for bench in ${BENCHES:-tap_receiver_tb arrival_path_tb}; do
  echo "build $bench"
  rm -rf "obj_$bench"
  if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$bench" -Mdir "obj_$bench" $sources "$root/tests/unit/$bench.sv" > "build_$bench.log" 2>&1; then
    tail -20 "build_$bench.log"
    echo "FAIL build $bench"
    status=1
    continue
  fi
  echo "run $bench"
  if ! taskset -c 0 "./obj_$bench/V$bench" | tee "run_$bench.log"; then
    status=1
  fi
  if ! grep -q '^PASS' "run_$bench.log" || grep -q '^FAIL' "run_$bench.log"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS arrival unit tests"
else
  echo "FAIL arrival unit tests"
fi
exit $status
