# ------------------------------------------------------------------------------
# route.tcl    Global route with repair, then detailed route
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
set step $::env(ROUTE_STEP)
file mkdir $reports

set ::clock_tree_built 1
if {$step eq "global"} {
  load_design $out/5_cts.odb
} else {
  load_design $out/5_grt.odb
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The congestion map puts the hot spots at the SRAM pin columns on M4 and
# over the packer and decoder funnels in the centre, while M5 to M7 stay
# below a fifth used. M2 loses tracks to pin access under the M1 rails in
# the funnels, so M2 and M3 are reserved more than the stock 0.25 and the long
# nets move up to the idle layers. M4 keeps the stock figure for the SRAM pins.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

if {$step eq "global"} {

  # ----------------------------------------------------------------------------
  # Global route
  # ----------------------------------------------------------------------------

  # The router writes the congestion report only when it finds overflow, so a
  # report left from an earlier pass would read as congestion now.
  file delete -force $reports/5_grt_congestion.rpt
  pin_access
  global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $reports/5_grt_congestion.rpt -verbose

  # ----------------------------------------------------------------------------
  # Repair on global-route parasitics
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min

  # Extraction puts about 40% more capacitance on a long wire than the
  # platform's layer RC that this estimate uses, and a weak driver into an
  # output buffer 100 um away then misses its slew limit only at sign-off.
  # The electrical repair therefore keeps a 30% margin on slew and load.
  repair_design -slew_margin 30 -cap_margin 30
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion

  estimate_parasitics -global_routing

  # SLVT stays under its share of the cells
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]} {
      incr cells
      if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
      }
    }
  }
  if {$cells && $slvt > 0.33 * $cells} {
    set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
  }

  # Margins from the gap between this estimate and extraction on run 10's
  # routed block (estimate gap report): setup read 29.8 ps worse at the 1st
  # percentile of near-critical endpoints, hold 16.4 ps worse. Scan-in hops
  # take 10 ps, since at 20 ps run 10 put 6,661 buffers on hops whose median
  # slack was +14.6 ps, and the ECO mends those that extraction still reads
  # under its own margin.
  repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
  repair_hold 17 10

  file delete -force $reports/5_grt_congestion.rpt
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $reports/5_grt_congestion.rpt

  # ----------------------------------------------------------------------------
  # Antennas
  # ----------------------------------------------------------------------------

  # The ASAP7 technology LEF states no antenna rules and the kit has no diode
  # cell, so the repair runs only when the check finds something.
  if {[check_antennas -report_file $reports/5_grt_antenna.rpt]} {
    repair_antennas -iterations 5 -ratio_margin 20
    check_antennas -report_file $reports/5_grt_antenna.rpt
  }

  # ----------------------------------------------------------------------------
  # Reports
  # ----------------------------------------------------------------------------

  estimate_parasitics -global_routing
  set timing $reports/5_grt_timing.txt
  report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $timing
  report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

  set overflow 0
  if {[file exists $reports/5_grt_congestion.rpt]} {
    set overflow [llength [regexp -all -inline {violation type} [exec cat $reports/5_grt_congestion.rpt]]]
  }
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set handle [open $reports/5_grt_summary.txt w]
  puts $handle [format "%-30s %10d"   "placed cells"           $cells]
  puts $handle [format "%-30s %10.1f" "SLVT share (%)"         [expr {100.0 * $slvt / $cells}]]
  puts $handle [format "%-30s %10d"   "congested gcells"       $overflow]
  puts $handle [format "%-30s %10.1f" "setup WNS, SS (ps)"     [sta::worst_slack -corner ss -max]]
  puts $handle [format "%-30s %10.1f" "setup TNS, SS (ps)"     [sta::total_negative_slack -corner ss -max]]
  puts $handle [format "%-30s %10.1f" "hold WNS, FF (ps)"      [sta::worst_slack -corner ff -min]]
  puts $handle [format "%-30s %10d"   "slew violations"        [sta::max_slew_violation_count]]
  puts $handle [format "%-30s %10d"   "capacitance violations" [sta::max_capacitance_violation_count]]
  close $handle
  puts [exec cat $reports/5_grt_summary.txt]

  gui::show "
    gui::set_display_controls {Heat Maps/Routing Congestion} visible true
    gui::set_display_controls {Layers/*} visible false
    gui::set_display_controls {Instances/*} visible false
    save_image -width 800 $reports/5_grt_congestion.png
  " false

  write_db $out/5_grt.odb
  exit
}

# ------------------------------------------------------------------------------
# Detailed route gate
# ------------------------------------------------------------------------------

# Detailed routing takes most of the run, so it starts only from a global route
# without overflow and with timing close to met: setup within 45 ps (5% of the
# period) and hold within 10 ps, misses that the ECO stage can still repair.
estimate_parasitics -global_routing
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set overflow 0
if {[file exists $reports/5_grt_congestion.rpt]} {
  set overflow [llength [regexp -all -inline {violation type} [exec cat $reports/5_grt_congestion.rpt]]]
}
puts [format "Global route: %d congested cells, setup WNS %.1f ps, hold WNS %.1f ps" \
  $overflow [expr {$setup_wns * 1e12}] [expr {$hold_wns * 1e12}]]
set refusals {}
if {$overflow > 0} {
  lappend refusals "$overflow congested global-route cells"
}
if {$setup_wns < -45e-12} {
  lappend refusals [format "setup WNS %.1f ps, below -45 ps" [expr {$setup_wns * 1e12}]]
}
if {$hold_wns < -10e-12} {
  lappend refusals [format "hold WNS %.1f ps, below -10 ps" [expr {$hold_wns * 1e12}]]
}
if {[llength $refusals]} {
  puts "Detailed route refused: [join $refusals {; }]."
  if {![info exists ::env(ROUTE_ANYWAY)] || $::env(ROUTE_ANYWAY) ne "1"} {
    puts "Mend the global route, or run make with ROUTE_ANYWAY=1 to route regardless."
    exit 1
  }
  puts "ROUTE_ANYWAY=1 is set, so detailed routing goes ahead."
}

# ------------------------------------------------------------------------------
# Fill ahead of routing
# ------------------------------------------------------------------------------

# The decap cells carry M1 shapes, so they are placed before the router runs
# rather than after it, where they can land against M1 wires.
# Each Vt flavour needs its own filler and decap, because the implant
# layers of the neighbours must continue across the gap.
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
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $out/5_route_maze.log \
  -droute_end_iter 64 -verbose 1

if {[check_antennas -report_file $reports/5_route_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $reports/5_route_drc.rpt]]]
}
set handle [open $reports/5_route_summary.txt w]
puts $handle [format "%-30s %10d" "router violations" $markers]
puts $handle [format "%-30s %10s" "fully routed" [expr {[design_is_routed -verbose] ? "yes" : "no"}]]
close $handle
puts [exec cat $reports/5_route_summary.txt]

write_db $out/5_route.odb
