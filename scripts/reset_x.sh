#!/usr/bin/env bash
# Four-state reset simulation in Icarus
# Usage: scripts/reset_x.sh [+check_from_start]
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${RESET_X_DIR:-$root/build/reset_x}"
mkdir -p "$work"
lib="$FLOW_HOME/platforms/asap7/lib/NLDM"
for file in "$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$lib/fakeram_256x64.lib" "$lib/fakeregfile_64x64.lib"; do
  test -f "$file" || { echo "reset_x: FAIL missing $file"; exit 1; }
done

# Elaborate the RTL to plain Verilog, since Icarus reads only part of SystemVerilog
# The design file may name a patched copy of the RTL, whose paths count from the project's root
design="${RESET_X_DESIGN:-design.json}"
mapfile -t sources < <(cd "$root" && python3 -c "import json, sys; print('\\n'.join('$root/' + f for f in json.load(open(sys.argv[1]))['files']))" "$design")
echo "reset_x: elaborating ${#sources[@]} RTL files"
cat > "$work/elaborate.ys" <<SCRIPT
read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/fakeram_256x64.lib $lib/fakeregfile_64x64.lib
read_slang ${sources[*]} --top pcs_monitor
hierarchy -top pcs_monitor
proc
opt_clean
write_verilog -noattr $work/rtl_elaborated.v
SCRIPT
yosys -q "$work/elaborate.ys" > "$work/elaborate.log" 2>&1 || { tail -20 "$work/elaborate.log"; echo "reset_x: FAIL elaboration"; exit 1; }

# Take the clock gate's model from the kit's RVT one, with its delayed inputs joined to the pins
: > "$work/masters.txt"
python3 "$root/tests/scan/make_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/masters.txt" \
  "$work/seq_lvt_models.v" --cell ICGx2_ASAP7_75t_L > "$work/models.log" 2>&1 \
  || { cat "$work/models.log"; echo "reset_x: FAIL cell models"; exit 1; }

echo "reset_x: compiling"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "$work/rtl_elaborated.v" "$root"/models/*.v \
  "$work/seq_lvt_models.v" "$root/tests/reset/reset_x_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; echo "reset_x: FAIL compile"; exit 1; }

echo "reset_x: simulating"
vvp -n "$work/reset_x.vvp" "$@" | tee "$work/run.log"
grep -q "reset_x: PASS" "$work/run.log"
