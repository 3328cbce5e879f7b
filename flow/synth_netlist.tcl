# ------------------------------------------------------------------------------
# synth_netlist.tcl    Gate netlist of the mapped fbc design
# ------------------------------------------------------------------------------
yosys -import
source flow/settings.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports

set liberty_args {}
foreach lib [lsearch -all -inline [corner_libs SS] *asap7sc7p5t*] {
  lappend liberty_args -liberty $lib
}

# This runs in a Yosys of its own. After ABC the order of cells and wires in a
# module, and the interned names, change from run to run though the mapped
# design is the same, and the name enumeration below then numbered the
# netlist differently each time. Read fresh from RTLIL, which is written
# sorted by name, the netlist repeats exactly.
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
