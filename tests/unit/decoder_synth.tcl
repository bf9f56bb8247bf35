# Decoder unit synthesis for cell counts and logic depth
#
# Usage: yosys -c tests/unit/decoder_synth.tcl, with UNIT, FILES, LIB_DIR and OUT_DIR set

yosys -import
set unit $::env(UNIT)
set out $::env(OUT_DIR)
set libs [glob $::env(LIB_DIR)/*.lib]
file mkdir $out

# Generic cells, with the ICG cell as a black box
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang --ignore-assertions --top $unit {*}$::env(FILES)
synth -flatten -top $unit
tee -q -o $out/${unit}_generic.txt stat
design -reset

# ASAP7 slow-corner cells
foreach lib $libs {
  read_liberty -lib $lib
}
read_slang --ignore-assertions --top $unit {*}$::env(FILES)
synth -flatten -top $unit -noabc
opt -purge
dfflibmap -liberty $::env(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4_* -dont_use DFFLQ* -dont_use SDF* -dont_use ICG* -dont_use DLL* -dont_use DHL*
opt
setundef -zero
set liberty {}
foreach lib $libs {
  lappend liberty -liberty $lib
}
abc {*}$liberty -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -D 750
opt_clean -purge
tee -q -o $out/${unit}_asap7.txt stat {*}$liberty
write_verilog -noattr $out/${unit}_asap7.v
