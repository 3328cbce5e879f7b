# ============================================================================
# synth.tcl  Quick ASAP7 SS synthesis of one reference-path unit
# ============================================================================

yosys -import

set unit  $::env(UNIT)
set build $::env(BUILD)
set libs  {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend libs {*}[glob $build/lib/asap7sc7p5t_${group}_LVT_SS_*.lib]
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set flop_lib [lsearch -inline $libs *SEQ*]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
read_liberty -lib {*}$libs
read_liberty -lib $build/lib/fakeram_256x64.lib
read_slang -D SYNTHESIS --ignore-assertions --top $unit \
  rtl/fbc_pkg.sv rtl/fbc_clock_gate.sv rtl/fbc_sram_256x64.sv rtl/$unit.sv
setattr -unset init
hierarchy -check -top $unit
flatten

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
synth -top $unit -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
dfflibmap -liberty $flop_lib -dont_use *x1p*_ASAP7* -dont_use DFFHQx4* -dont_use DFFLQ* \
  -dont_use DHLx* -dont_use DLLx* -dont_use SDF* -dont_use ICG*
opt

# The ABC built into this Yosys crashes on the kit Liberty, so the
# stand-alone binary maps instead
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
abc -exe [auto_execok yosys-abc] -constr $constraints {*}$lib_args -D 909 -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
splitnets
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

tee -o $build/$unit.stat stat {*}$lib_args -liberty $build/lib/fakeram_256x64.lib
write_verilog -noattr $build/$unit.v
