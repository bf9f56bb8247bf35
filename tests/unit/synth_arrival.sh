#!/bin/bash
# Synthesize each arrival unit alone and estimate its timing at the slow corner
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/arrival_unit
libs=$build/libs
mkdir -p "$libs" "$build/tmp"
cd "$build"

# Unpack the LVT slow-corner views
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  zcat "$nldm/asap7sc7p5t_$name.lib.gz" > "$libs/asap7sc7p5t_$name.lib"
done
cp "$nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" "$libs/"

status=0
for entry in tap_receiver:6153.846 tap_reader:888.889 syndrome_unit:888.889; do
  unit=${entry%%:*}
  period=${entry##*:}
  echo "synthesize $unit"
  if ! TMPDIR=$build/tmp UNIT=$unit RTL_DIR=$root/rtl LIB_DIR=$libs OUT_DIR=$build \
       yosys -q -c "$root/tests/unit/arrival_synth.tcl" > "$unit.map.log" 2>&1; then
    tail -3 "$unit.map.log"
    echo "FAIL synthesis $unit"
    status=1
    continue
  fi
  echo "time $unit at $period ps"
  PERIOD=$period UNIT=$unit LIB_DIR=$libs OUT_DIR=$build \
    openroad -no_init -no_splash -exit -threads 1 "$root/tests/unit/arrival_timing.tcl" > "$unit.timing.txt" 2>&1 || true
  generic=$(awk '/ cells$/ {print $1; exit}' "$unit.generic.txt")
  mapped=$(awk '/ cells$/ {print $1; exit}' "$unit.mapped.txt")
  slack=$(awk '/^worst slack max/ {print $4}' "$unit.timing.txt")
  if [ -z "$generic" ] || [ -z "$mapped" ] || [ -z "$slack" ]; then
    echo "FAIL $unit: missing cell count or slack"
    status=1
    continue
  fi
  echo "$unit: $generic generic cells, $mapped mapped cells, worst slack $slack ps"
  if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
    echo "FAIL $unit: negative slack"
    status=1
  fi
done
exit $status
