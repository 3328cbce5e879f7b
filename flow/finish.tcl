# ------------------------------------------------------------------------------
# finish.tcl    Final database, netlist, DEF, GDS, SPEF, reports
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports $out/objects

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------
define_corners ss tt ff
foreach corner {ss tt ff} {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_route.odb

set ::clock_tree_built 1
read_constraints constraints/fbc.sdc
set_parasitics
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

# Fill went in ahead of detailed routing, so this only closes gaps that a
# later edit left.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_} [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

# These are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(DECAPx\d+|FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# KLayout reads the technology file's LEF paths relative to the DEF's folder,
# and a LEF that it cannot find costs the GDS its vias with only a warning.
# The run-time copy therefore names them from the DEF's own folder.
set platform $::env(FLOW_HOME)/platforms/asap7
set lyt $out/objects/klayout.lyt
set lefs {}
foreach lef [kit_lefs] {
  lappend lefs [file normalize $lef]
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$lefs --reference-dir [file normalize $out] >@ stdout 2>@ stderr

set gds {}
foreach vt $vt_tags {
  lappend gds $kit_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}

# fakeram_256x64 has no layout in the kit and streams as an empty cell.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
set stream [exec klayout -zz -rd design_name=fbc -rd in_def=$out/6_final.def \
  -rd in_files=$gds -rd seal_file= -rd out_file=$out/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py 2>@1]
puts $stream
if {[regexp {Invalid via name|Cannot determine routing layers} $stream]} {
  error "6_final.gds lacks vias: KLayout did not find the LEF files named in $lyt"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out/6_final_$corner.spef
}
foreach corner {ss tt ff} {
  read_spef -corner $corner $out/6_final_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set timing $reports/6_final_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_clock_skew -setup -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set lines {}
foreach corner {ss tt ff} {
  set name [string toupper $corner]
  lappend lines [format "%-30s %10.1f" "setup WNS, $name (ps)" [sta::worst_slack -corner $corner -max]]
  lappend lines [format "%-30s %10.1f" "setup TNS, $name (ps)" [sta::total_negative_slack -corner $corner -max]]
  lappend lines [format "%-30s %10.1f" "hold WNS, $name (ps)"  [sta::worst_slack -corner $corner -min]]
  lappend lines [format "%-30s %10.1f" "hold TNS, $name (ps)"  [sta::total_negative_slack -corner $corner -min]]
}
lappend lines [format "%-30s %10d" "slew violations"        [sta::max_slew_violation_count]]
lappend lines [format "%-30s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
lappend lines [format "%-30s %10d" "fanout violations"      [sta::max_fanout_violation_count]]

# Clock pin slew, macros included
foreach corner {ss tt ff} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge [list $scene] max 0 2])}]
    }
  }
  lappend lines [format "%-30s %10.1f" "clock pin slew, [string toupper $corner] (ps)" $worst]
}

# ------------------------------------------------------------------------------
# Cells, Vt mix and utilization
# ------------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, without fill and
# decap
set units [$block getDbUnitsPerMicron]
set flavours {L 0 R 0 SL 0}
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^(DECAPx\d+|FILLER|FILLERxp5)_} $name]} {
    continue
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

lappend lines [format "%-30s %10d" "placed cells" $cells]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  lappend lines [format "%-30s %10.1f" "$label share (%)" [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
lappend lines [format "%-30s %10.1f" "cell area (um2)"  $cell_area]
lappend lines [format "%-30s %10.1f" "macro area (um2)" $macro_area]
lappend lines [format "%-30s %10.1f" "core area (um2)"  $core_area]
lappend lines [format "%-30s %10.1f" "utilization (%)"  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
# Default activity only, as a figure for the grid. Sign-off takes power from
# the testbench's workload.
report_power -scene tt > $reports/6_final_power.txt
lappend lines [format "%-30s %10.1f" "power, TT, default activity (mW)" \
  [expr {[lindex [sta::design_power [sta::find_scene tt]] 3] * 1e3}]]

set handle [open $reports/6_final_summary.txt w]
foreach line $lines {
  puts $handle $line
}
close $handle
puts [exec cat $reports/6_final_summary.txt]
report_cell_usage

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
# Placement density under the M6 and M7 wiring, small enough for the README
set picture $reports/6_final_layout.png
gui::show "
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Instances/Physical/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M6} visible true
  gui::set_display_controls {Layers/M7} visible true
  gui::set_display_controls {Heat Maps/Placement Density} visible true
  save_image -width 900 $picture
  if {\[file size $picture\] > 200000} {
    save_image -width 640 $picture
  }
" false
puts "Layout picture: [file size $picture] bytes"
