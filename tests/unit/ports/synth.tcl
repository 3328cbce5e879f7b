# ------------------------------------------------------------------------------
# synth.tcl    Quick synthesis of one port unit at SS
# ------------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set unit   $::env(UNIT)
set lanes  $::env(LANES)
set out    $::env(OUT)

set libs {}
foreach lib [corner_libs SS] {
  lappend libs -liberty $lib
}
set map_args {}
foreach lib [lsearch -all -inline -not [corner_libs SS] *_SLVT_*] {
  if {![string match *$macro_master* $lib]} {
    lappend map_args -liberty $lib
  }
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read
read_liberty -lib {*}[corner_libs SS]
set files [list rtl/fbc_pkg.sv rtl/fbc_clock_gate.sv rtl/fbc_sram_256x64.sv rtl/$unit.sv]
set params {}
if {$unit eq "fbc_tile_former"} {
  set params [list -G LANES=$lanes]
}
read_slang -D SYNTHESIS --ignore-assertions --top $unit {*}$params {*}$files
hierarchy -check -top $unit
flatten

# Map
synth -top $unit -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire t:\$_*DFF*
dfflibmap -liberty [lsearch -inline [corner_libs SS] *SEQ_LVT_SS*] {*}$dont_use_args
opt
setundef -zero
set handle [open $out/abc.constr w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$map_args {*}$dont_use_args \
  -constr $out/abc.constr -D $clock_period_ps
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -q -o $out/$unit.l$lanes.stat stat {*}$libs
write_verilog -noattr $out/$unit.l$lanes.v
