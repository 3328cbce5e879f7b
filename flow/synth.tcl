# ------------------------------------------------------------------------------
# synth.tcl    Yosys synthesis of fbc onto the ASAP7 kit
# ------------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set lanes   [expr {[info exists ::env(LANES)] ? $::env(LANES) : ""}]
set files   $::env(DESIGN_FILES)
set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

set libs         [lsearch -all -inline [corner_libs SS] *asap7sc7p5t*]
set flop_lib     [lsearch -inline $libs *SEQ_LVT_SS*]
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}

# ABC maps onto LVT and RVT only. Left to itself it puts over 40% of the cells
# on SLVT, past the 35% cap, so SLVT is kept for timing repair in the flow.
set map_args {}
foreach lib [lsearch -all -inline -not $libs *_SLVT_*] {
  lappend map_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------
# Kit cells and the macro are black boxes, so the instances in the RTL stay
read_liberty -lib {*}$libs $kit_dir/lib/$macro_master.lib
set parameters [expr {$lanes eq "" ? {} : [list -G LANES=$lanes]}]
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top fbc {*}$parameters {*}$files
setattr -unset init
hierarchy -check -top fbc

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# Each unit is mapped as one module with its wrappers inside, so that every
# cell carries its unit's instance path once the top is flattened.
foreach unit $units {
  setattr -mod -set keep_hierarchy 1 $unit ${unit}\$*
}
flatten
opt_clean

# ------------------------------------------------------------------------------
# Register arrays
# ------------------------------------------------------------------------------
# Arrays of registers become flops one word at a time, before the generic
# passes can merge words. Merged, the decoder's sixteen 8-bit residuals came
# out as two 64-bit words under other names, which the sign-off's rtl check
# could not pair with the RTL's registers.
memory_collect
memory_map
opt_clean

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------
# No ABC pass and no full-adder cells at this step: the liberty mapping below
# then builds the adders for delay, which closes timing on ASAP7.
# No FSM pass either: state registers keep the RTL's encoding and names, so
# that the sign-off's RTL match pairs each state flop with its RTL register.
# Recoded to one-hot, the bridge's two state machines and the tile former's
# phase register took new flops under the old names, and the next states of
# 91 bridge registers no longer matched the RTL's.
synth -top fbc -nofsm -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops take the names of the registers that they hold
yosys rename -wire t:\$_*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$map_args {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

write_rtlil $out/1_mapped.il
