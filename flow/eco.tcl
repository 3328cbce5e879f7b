# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl

set frozen $::env(BUILD_DIR)
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

set ::clock_tree_built 1
load_design $frozen/6_final.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc figures {label} {
  puts [format "%-10s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  slew %d  cap %d" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [sta::worst_slack -corner ff -min] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# ------------------------------------------------------------------------------
# Starting point on extracted parasitics
# ------------------------------------------------------------------------------
foreach corner {ss ff} {
  read_spef -corner $corner $frozen/6_final_$corner.spef
}
figures extracted
set spef_setup [sta::worst_slack -corner ss -max]
set spef_hold  [sta::worst_slack -corner ff -min]

# ------------------------------------------------------------------------------
# Snapshot of the routed netlist
# ------------------------------------------------------------------------------
# A net is rerouted when any of its pins changed cell, place or orientation
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Port registers clocked early
# ------------------------------------------------------------------------------
# Every port budget counts from the mean clock arrival, and the specification
# holds each register on a port path to within 5% of the period (45.45 ps) of
# that mean. The tree is aligned on placement estimates, and extraction moves
# a gated branch by up to 22 ps against them (run 6), so a few registers can
# end up early: four fetch registers at -48.2 ps in run 7, which start or end
# scan chains and so lie on the paths of the scan ports, which the functional
# mode times too. Each register more than 40 ps ahead of the mean at SS, on
# the extracted parasitics, that starts or ends a path of an AXI or scan port
# gets a BUFx2 of its own on its clock pin, about 15 ps of delay. The repair
# below then sees the new clock arrivals.
set early_limit 40.0
set port_ins  [get_ports -quiet {s_axis_* m_ref_* m_out_* scan_in*} -filter "direction == input"]
set port_outs [get_ports -quiet {s_axis_* m_ref_* m_out_* scan_out*} -filter "direction == output"]
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
set sum 0.0
dict for {pin corners} $latencies {
  set sum [expr {$sum + [dict get $corners ss]}]
}
set mean [expr {$sum / [dict size $latencies]}]
puts [format "Mean clock arrival at SS: %.1f ps over %d registers" [expr {$mean * 1e12}] [dict size $latencies]]
set early_pins {}
dict for {pin corners} $latencies {
  set offset [expr {([dict get $corners ss] - $mean) * 1e12}]
  if {$offset >= -$early_limit} {
    continue
  }
  set inst [$pin instance]
  set name [get_full_name $inst]
  set data [get_pins -quiet [list $name/D $name/SI]]
  set port_path 0
  if {[llength $data] && [llength [find_timing_paths -from $port_ins -to $data -path_delay max]]} {
    set port_path 1
  } elseif {[llength [find_timing_paths -from $pin -to $port_outs -path_delay max]]} {
    set port_path 1
  }
  puts [format "Early register %-50s %6.1f ps from the mean%s" $name $offset \
    [expr {$port_path ? ", on a port path" : ""}]]
  if {$port_path} {
    lappend early_pins $pin
  }
}
set units [$block getDbUnitsPerMicron]
set early_index 0
foreach pin $early_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name port_clock_eco_$early_index -net_name port_clock_eco_$early_index
  incr early_index
}
puts "Port clock delay buffers: $early_index"

# ------------------------------------------------------------------------------
# Repair on fresh global routes
# ------------------------------------------------------------------------------
# The resizer cannot work on a detailed-routed database with SPEF alone: its
# buffering reads the stored global routes and stops (RSZ-0074) or crashes.
# The nets are routed globally afresh and the repair runs on those parasitics.
# Where they read better than the extraction, the gap is added as margin.
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
figures "global"

set setup_margin [expr {max(0.0, [sta::worst_slack -corner ss -max] - $spef_setup)}]
set hold_margin  [expr {max(5.0, [sta::worst_slack -corner ff -min] - $spef_hold + 5.0)}]
puts [format "Margins: setup %.1f ps, hold %.1f ps" $setup_margin $hold_margin]

# Slew misses that the extraction shows can be absent from the global-route
# view, which puts less capacitance on long wires, so the electrical repair
# keeps the same 30% margin as the global-route stage.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
figures repaired

# Only new and resized cells move in legalization. The rest is locked so that
# the routed wiring around them stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "Nets to reroute: $changed"

global_route -end_incremental -allow_congestion

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair never touched. The wires of that cell's nets are destroyed
# too and the route runs again, up to three times.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error $message
  }
  foreach {match pin} $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin, which is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Rerouting the nets of [$inst getName] after DRT-1231"
  }
}
if {$failed} {
  error "detailed route still stops on pins without access points: $message"
}

# ASAP7 states no antenna rules, so this repair runs only if the check finds any
if {[check_antennas -report_file $reports/5_route_antenna.rpt]} {
  repair_antennas -iterations 5
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $reports/5_route_drc.rpt]]]
}
puts "Detailed route violations: $markers"
if {![design_is_routed -verbose]} {
  error "ECO route left unrouted nets"
}

write_db $out/5_route.odb
