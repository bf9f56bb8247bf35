#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
tests="$root/tests/scan"
start=$SECONDS

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

broken=""
database=""
while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain)
      [[ "${2:-}" =~ ^[0-9]+$ ]] || fail "--break-chain needs a chain number"
      broken="$2"
      shift 2
      ;;
    -*)
      fail "unknown option $1"
      ;;
    *)
      [ -z "$database" ] || fail "more than one database given"
      database="$1"
      shift
      ;;
  esac
done
[ -n "$database" ] || fail "usage: scripts/scan_shift.sh [--break-chain N] <database.odb>"
[ -f "$database" ] || fail "missing database $database"
database="$(cd "$(dirname "$database")" && pwd)/$(basename "$database")"

# Check the tools and the kit
for tool in openroad iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit_models="$FLOW_HOME/platforms/asap7/verilog/stdcell"
flop_lib="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib"
[ -d "$kit_models" ] || fail "missing $kit_models"
[ -f "$flop_lib" ] || fail "missing $flop_lib"
macro_models=("$root"/models/*.v)
[ -f "${macro_models[0]}" ] || fail "missing macro models in $root/models"

work="${SCAN_SHIFT_DIR:-$root/build/scan}"
[ -z "$broken" ] || work="$work/break_$broken"
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/{netlist.v,netlist_broken.v,chains.txt,chain_order.txt,faults.txt,masters.txt,cell_models.v} \
  "$work"/{cell_check.vvp,cell_check.log,scan_shift.vvp,run_even.log,run_odd.log}
echo "scan_shift: database $database"
echo "scan_shift: work folder $work"

# Write the netlist and trace the chains in the database
echo "scan_shift: tracing chains"
SCAN_DATABASE="$database" SCAN_WORK="$work" \
  openroad -no_init -no_splash -exit -threads 4 "$tests/trace_chains.tcl" > "$work/trace.log" 2>&1
status=$?
grep -E "^(trace|Error)" "$work/trace.log"
[ $status -eq 0 ] || fail "chain trace failed (see $work/trace.log)"
for file in netlist.v chains.txt chain_order.txt faults.txt masters.txt; do
  [ -f "$work/$file" ] || fail "trace did not write $file"
done

# Build the cell models and check them against the Liberty
python3 "$tests/liberty_functions.py" "$flop_lib" || fail "Liberty functions differ from the cell check"
python3 "$tests/make_models.py" "$kit_models" "$work/masters.txt" "$work/cell_models.v" \
  --macro fakeram_256x64 --macro fakeregfile_64x64 \
  --cell SDFHx1_ASAP7_75t_L --cell DLLx1_ASAP7_75t_L --cell ICGx2_ASAP7_75t_L --cell DFFASRHQNx1_ASAP7_75t_L \
  || fail "cell model generation failed"
iverilog -g2012 -o "$work/cell_check.vvp" -s cell_check_tb "$work/cell_models.v" "$tests/cell_check_tb.sv" \
  > "$work/cell_check_compile.log" 2>&1 || { cat "$work/cell_check_compile.log"; fail "cell check compile failed"; }
vvp -n "$work/cell_check.vvp" | tee "$work/cell_check.log"
grep -q "^cell_check: PASS" "$work/cell_check.log" || fail "cell models do not match the Liberty"

# Break a chain in a copy of the netlist, on request
netlist="$work/netlist.v"
if [ -n "$broken" ]; then
  python3 "$tests/break_chain.py" "$netlist" "$work/chain_order.txt" "$broken" "$work/netlist_broken.v" \
    || fail "cannot break chain $broken"
  netlist="$work/netlist_broken.v"
fi

echo "scan_shift: compiling $(basename "$netlist")"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$netlist" "$work/cell_models.v" "${macro_models[@]}" \
  "$tests/scan_shift_tb.sv" > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "compile failed"; }

# Simulate twice in parallel, with the random word on the even chains and then on the odd ones.
# Every chain gets the walking one in both runs. Splitting the random data halves the toggling
# that dominates the run time.
echo "scan_shift: simulating"
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" +random=55 > "$work/run_even.log" 2>&1 &
even=$!
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.txt" +random=aa > "$work/run_odd.log" 2>&1 &
odd=$!
wait $even $odd
for run in even odd; do
  echo "scan_shift: run with the random word on the $run chains"
  grep "^scan_shift: chain" "$work/run_$run.log"
  grep -q "^scan_shift: simulation PASS$" "$work/run_$run.log" || echo "scan_shift: $run run failed (see $work/run_$run.log)"
done

# Combine both runs per chain, then add the structural faults from the trace
verdict=PASS
grep -q "^scan_shift: simulation PASS$" "$work/run_even.log" || verdict=FAIL
grep -q "^scan_shift: simulation PASS$" "$work/run_odd.log" || verdict=FAIL
while read -r chain flops parity rest; do
  passes=$(cat "$work/run_even.log" "$work/run_odd.log" | grep -c "^scan_shift: chain $chain .* PASS$")
  result=PASS
  [ "$passes" -eq 2 ] || { result=FAIL; verdict=FAIL; }
  echo "scan_shift: chain $chain  $flops flops  parity $parity  $passes of 2 runs pass  $result"
done < "$work/chains.txt"
if [ -s "$work/faults.txt" ]; then
  echo "scan_shift: $(wc -l < "$work/faults.txt") stitching faults in the trace:"
  sed 's/^/scan_shift:   /' "$work/faults.txt"
  verdict=FAIL
fi
echo "scan_shift: run time $((SECONDS - start)) s"
echo "scan_shift: $verdict"
[ "$verdict" = PASS ]
