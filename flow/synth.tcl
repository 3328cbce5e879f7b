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
# Generic synthesis
# ------------------------------------------------------------------------------
# No ABC pass and no full-adder cells at this step: the liberty mapping below
# then builds the adders for delay, which closes timing on ASAP7.
synth -top fbc -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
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

# The order of cells and wires inside a module after ABC changes from run to
# run, though the design is the same, and the enumeration below would number
# them differently each time. Reading the design back from RTLIL, which is
# written sorted by name, fixes the order so that synthesis repeats exactly.
write_rtlil $out/1_mapped.il
design -reset
read_rtlil $out/1_mapped.il

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
yosys rename -enumerate -pattern _%_

# ------------------------------------------------------------------------------
# Reports by unit
# ------------------------------------------------------------------------------
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args -liberty $kit_dir/lib/$macro_master.lib

set handle [open $kit_dir/lib/$macro_master.lib]
regexp {area\s*:\s*([\d.]+)} [read $handle] - macro_area
close $handle

set handle [open $reports/synth_stat.txt]
set lines [split [read $handle] \n]
close $handle
set table [open $reports/synth_units.txt w]
puts $table [format "%-18s %8s %8s %8s %16s" unit cells flops macros "cell area (um2)"]
set totals {0 0 0 0.0}
set module ""
foreach line $lines {
  if {[regexp {^=== (\S+) ===$} $line - module]} {
    set flops 0
    set macros 0
  } elseif {$module eq ""} {
    continue
  } elseif {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line - cells]} {
  } elseif {[regexp {^\s*(\d+)\s+\S+\s+(\S+_ASAP7_75t_\S+|\S+)$} $line - count type]} {
    if {[regexp {^(DFF|SDF)} $type]} { incr flops $count }
    if {$type eq $macro_master} { incr macros $count }
  } elseif {[regexp {Chip area for module '\\?([^']+)': (\S+)} $line - - area]} {
    set instance [expr {$module eq "fbc" ? "(top)" : [lindex [split $module .] end]}]
    set cells [expr {$cells - $macros}]
    set area [expr {$area - $macros * $macro_area}]
    puts $table [format "%-18s %8d %8d %8d %16.1f" $instance $cells $flops $macros $area]
    set totals [list [expr {[lindex $totals 0] + $cells}] [expr {[lindex $totals 1] + $flops}] \
                     [expr {[lindex $totals 2] + $macros}] [expr {[lindex $totals 3] + $area}]]
    set module ""
  }
}
puts $table [format "%-18s %8d %8d %8d %16.1f" total {*}$totals]
close $table

# ------------------------------------------------------------------------------
# Flatten and write
# ------------------------------------------------------------------------------
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
hierarchy -check -top fbc
check -assert -mapped
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat_flat.txt stat {*}$liberty_args -liberty $kit_dir/lib/$macro_master.lib
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
