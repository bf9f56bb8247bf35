# Arrival path unit synthesis

yosys -import
set unit $::env(UNIT)
set rtl $::env(RTL_DIR)
set libs $::env(LIB_DIR)
set out $::env(OUT_DIR)

# Read the unit, with the ICG cell as a black box
read_liberty -lib $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_slang $rtl/pcs_pkg.sv $rtl/sync_cell.sv $rtl/clock_gate.sv $rtl/$unit.sv --top $unit

# Count generic cells
synth -flatten -top $unit
tee -o $out/$unit.generic.txt stat

# Name flops after their signals
splitnets
yosys rename -wire t:*DFF*

# Map to the slow LVT cells for a timing estimate
set flops $libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $flops -dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use *SDF* -dont_use *DHL* -dont_use *DLL*
opt
set liberty {}
foreach group {SIMPLE INVBUF AO OA} {
  lappend liberty -liberty [glob $libs/asap7sc7p5t_${group}_LVT_SS_*.lib]
}
set constraint_file $out/$unit.abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.9"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty -dont_use *x1p* -constr $constraint_file -D 888
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
tee -o $out/$unit.mapped.txt stat {*}$liberty -liberty $flops
write_verilog -noattr $out/$unit.mapped.v
