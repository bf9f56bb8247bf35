#!/bin/bash
# Output path unit synthesis and timing

set -u -o pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$repo/build/output_unit}/synth
units=${*:-descrambler block_decoder trigger_unit tap_counters capture_ring}
cpus=${CPUS:-0}
period=888.9
input_delay=150
lib=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
seq=$lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
ram=$lib/fakeram_256x64.lib
failed=0

for tool in yosys sta zcat taskset; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done
for file in $seq $ram $FLOW_HOME/scripts/abc_speed.script; do
  if [ ! -f $file ]; then
    echo "FAIL: $file not found"
    exit 1
  fi
done

# Unpack the slow-corner combinational libraries
mkdir -p $out/libs
libs=""
for name in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120 \
            AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  if [ ! -s $out/libs/$name.lib ]; then
    zcat $lib/asap7sc7p5t_$name.lib.gz > $out/libs/$name.lib || { echo "FAIL: cannot unpack $name"; exit 1; }
  fi
  libs="$libs $out/libs/$name.lib"
done
liberty_args=""
for file in $libs; do
  liberty_args="$liberty_args -liberty $file"
done
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use DFFHQx4_* -dont_use DFFLQx4_* -dont_use DFFLQN*"
dont_use="$dont_use -dont_use SDF* -dont_use ICG* -dont_use DLL* -dont_use DHL* -dont_use HB*"
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9\n' > $out/abc.constr

printf '%-14s %8s %8s %10s %10s\n' unit generic mapped area_um2 slack_ps
for unit in $units; do
  sources="rtl/pcs_pkg.sv rtl/clock_gate.sv rtl/capture_ram.sv rtl/$unit.sv"

  # Synthesize generically, the ICG cell and the macro as black boxes
  if ! (cd $repo && taskset -c $cpus yosys -p "
      read_liberty -lib $seq
      read_liberty -lib $ram
      read_slang $sources --top $unit
      synth -flatten -top $unit
      tee -o $out/$unit.generic.txt stat" > $out/$unit.generic.log 2>&1); then
    echo "FAIL: $unit generic synthesis, see $out/$unit.generic.log"
    failed=1
    continue
  fi

  # Map to ASAP7 cells as the flow does
  if ! (cd $repo && taskset -c $cpus yosys -p "
      read_liberty -lib $seq
      read_liberty -lib $ram
      read_slang $sources --top $unit
      synth -flatten -top $unit
      dfflibmap -liberty $seq $dont_use
      opt
      setundef -zero
      abc -script $FLOW_HOME/scripts/abc_speed.script $liberty_args $dont_use -constr $out/abc.constr -D 888
      opt_clean -purge
      hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
      tee -o $out/$unit.mapped.txt stat $liberty_args -liberty $seq -liberty $ram
      write_verilog -noattr $out/$unit.mapped.v" > $out/$unit.mapped.log 2>&1); then
    echo "FAIL: $unit mapping, see $out/$unit.mapped.log"
    failed=1
    continue
  fi

  # Time it with ideal clocks; inputs arrive late, as from another unit's flop and gates
  cat > $out/$unit.sta.tcl <<TCL
foreach file [list $libs $seq $ram] { read_liberty \$file }
read_verilog $out/$unit.mapped.v
link_design $unit
create_clock -name clock -period $period [get_ports clock]
set_clock_uncertainty 25 [get_clocks clock]
set_input_delay $input_delay -clock clock [delete_from_list [all_inputs] [get_ports clock]]
set_output_delay 0 -clock clock [all_outputs]
set_load 2 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
report_checks -path_delay max -format full -digits 1
report_checks -path_delay max -from [all_registers] -to [all_registers] -format full -digits 1
report_worst_slack -max -digits 1
TCL
  if ! taskset -c $cpus sta -no_init -no_splash -exit $out/$unit.sta.tcl > $out/$unit.sta.log 2>&1; then
    echo "FAIL: $unit timing, see $out/$unit.sta.log"
    failed=1
    continue
  fi

  generic=$(awk '$2 == "cells" {print $1; exit}' $out/$unit.generic.txt)
  mapped=$(awk '$NF == "cells" {print $1; exit}' $out/$unit.mapped.txt)
  area=$(awk '/Chip area/ {print $NF; exit}' $out/$unit.mapped.txt)
  slack=$(awk '/^worst slack/ {print $NF; exit}' $out/$unit.sta.log)
  if [ -z "$generic" ] || [ -z "$mapped" ] || [ -z "$area" ] || [ -z "$slack" ]; then
    echo "FAIL: $unit report not parsed"
    failed=1
    continue
  fi
  printf '%-14s %8s %8s %10s %10s\n' $unit $generic $mapped $area $slack
  if awk -v slack=$slack 'BEGIN {exit !(slack < 0)}'; then
    echo "FAIL: $unit misses $period ps"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "synthesis FAILED"
  exit 1
fi
echo "synthesis passed"
