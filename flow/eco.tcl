# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed block
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl

set frozen $::env(BUILD_DIR)
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

# All three corners are loaded, since sign-off reads hold at each: run 11's
# extraction read -21.7 ps at SS and -9.9 ps at TT against -7.4 ps at FF.
set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $frozen/6_final.odb
set ::clock_tree_built 1
set_parasitics
foreach pattern $::dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]

proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}

proc read_parasitics {frozen} {
  foreach corner $::corners {
    read_spef -corner $corner $frozen/6_final_$corner.spef
  }
}

proc figures {label} {
  puts [format "%-10s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS, all corners %7.1f ps  slew %d  cap %d" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] \
    [worst_hold] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# ------------------------------------------------------------------------------
# Starting point on extracted parasitics
# ------------------------------------------------------------------------------
# The constraints pick each port budget's reference register as they are
# read, so the SPEF comes first, as in sign-off. Read before it, they pick
# a register whose clock arrives 8.4 ps later at FF (port budget reference
# probe), and every core_clk input path reads that much better.
read_parasitics $frozen
read_constraints constraints/fbc.sdc
set_propagated_clock [all_clocks]
figures extracted
foreach corner $corners {
  report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end > $reports/7_eco_hold_$corner.txt
}

# ------------------------------------------------------------------------------
# Snapshot of the routed netlist
# ------------------------------------------------------------------------------
# A net is rerouted when any of its pins changed cell, place or orientation.
# The kit's three Vt flavours of a cell share one layout of pins (their
# abstracts differ only in the implant layers), so a cell swapped to another
# Vt keeps its wiring: the signature names the cell without its Vt.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} name
  return $name
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
      [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
global_route -start_incremental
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
# a port branch against them, so registers can end up early. Groups are
# aligned first, then single registers.
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The registers reached from a port through combinational cells, 40 cells
# deep at most: "in" follows loads, "out" follows drivers. This is the clock
# tree stage's walk, here with the scan ports as well.
proc port_registers {bterm direction} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 40 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
        continue
      }
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        set io [$iterm getIoType]
        if {($direction eq "in" && $io ne "INPUT") || ($direction eq "out" && $io ne "OUTPUT")} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_io [$other getIoType]
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} {
            continue
          }
          if {($direction eq "in" && $other_io eq "OUTPUT") || ($direction eq "out" && $other_io eq "INPUT")} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

set port_regs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_axis_|m_ref_|m_out_|scan_in|scan_out)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach name [port_registers $bterm $direction] {
    dict set port_regs [string map {\\ {}} $name] 1
  }
}

proc port_offsets {port_regs} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners ss]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set offsets {}
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {[dict exists $port_regs $name]} {
      dict set offsets $name [list $pin [expr {([dict get $corners ss] - $mean) * 1e12}]]
    }
  }
  puts [format "Mean clock arrival at SS: %.1f ps over %d registers, %d on port paths" \
    [expr {$mean * 1e12}] [dict size $latencies] [dict size $offsets]]
  return $offsets
}

# Port groups, as the clock tree stage forms them: the registers behind one
# port branch buffer or clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]])} {
      return $iterm
    }
  }
  return NULL
}

proc branch_root {inst} {
  set iterm [clock_input $inst]
  while {[$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]] || [string match port_clock_branch* [$cell getName]]} {
      return $cell
    }
    set iterm [clock_input $cell]
  }
  return NULL
}

set groups {}
dict for {name entry} [port_offsets $port_regs] {
  set root [branch_root [sta::sta_to_db_inst [[lindex $entry 0] instance]]]
  if {$root ne "NULL"} {
    dict lappend groups [$root getName] $name
  }
}

set units [$block getDbUnitsPerMicron]
set early_limit 40.0
set early_aim   30.0

# A port group that extraction puts late can sit behind delay buffers that
# the clock tree stage added on its placement estimate. The estimate reads a
# clock gate that drives a long wire up to 40 ps slower than extraction (run
# 12: the writer's gate, 131 ps estimated against 89 ps extracted), so the
# tree comes out late elsewhere, as for the tile former's group behind
# port_clock_delay_5 (+7.4 to +40.0 ps). The tree builder's own delay chains
# count too, where a link drives one load only (run 17: seven delaybuf cells
# ahead of the tile former's gate, its group at +26 to +67 ps). The delay
# buffer nearest the root is taken out, one a round, while the group's latest
# register is beyond the aim and its earliest stays within it without that
# buffer's stage.
proc stage_delay {inst} {
  sta::worst_slack_cmd max
  set input [get_pins [$inst getName]/A]
  set load_times {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend load_times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk ss]
    }
  }
  set start [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] core_clk ss]
  return [expr {([tcl::mathfunc::min {*}$load_times] - $start) * 1e12}]
}

proc root_delay_buffer {root} {
  set iterm [clock_input $root]
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      return NULL
    }
    if {[string match port_clock_delay_* [$cell getName]]} {
      return $cell
    }
    if {[string match delaybuf_* [$cell getName]] && [llength [[$driver getNet] getITerms]] == 2} {
      return $cell
    }
    set iterm [clock_input $cell]
  }
  return NULL
}

proc bypass_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set late_removed 0
for {set round 0} {$round < 4} {incr round} {
  set offsets [port_offsets $port_regs]
  set moved 0
  dict for {root names} $groups {
    set values {}
    foreach name $names {
      if {[dict exists $offsets $name]} {
        lappend values [lindex [dict get $offsets $name] 1]
      }
    }
    if {[llength $values] < 16} {
      continue
    }
    set values [lsort -real $values]
    set early [lindex $values 0]
    set late [lindex $values end]
    if {$late <= $early_aim} {
      continue
    }
    set buffer [root_delay_buffer [$block findInst $root]]
    if {$buffer eq "NULL"} {
      puts [format "Late port group %-40s %6.1f to %6.1f ps, no delay buffer above it" $root $early $late]
      continue
    }
    set stage [stage_delay $buffer]
    if {$early - $stage < -$early_aim} {
      puts [format "Late port group %-40s %6.1f to %6.1f ps, %s kept (%.1f ps)" \
        $root $early $late [$buffer getName] $stage]
      continue
    }
    puts [format "Late port group %-40s %6.1f to %6.1f ps, %s taken out (%.1f ps)" \
      $root $early $late [$buffer getName] $stage]
    bypass_buffer $buffer
    incr late_removed
    incr moved
  }
  if {!$moved} {
    break
  }
}
puts "Port delay buffers taken out: $late_removed"

# A whole port group that extraction puts early is delayed at its root, one
# BUFx12 a round, until its earliest register is within the 30 ps aim or its
# latest would pass it. Run 10's W ring came out 32 ps early on average
# against the tree's placement estimate, spread over 46 leaf buffers of one
# branch, and one buffer a register (329) left 411 router markers.
set group_index 0
for {set round 0} {$round < 6} {incr round} {
  set offsets [port_offsets $port_regs]
  set moved 0
  dict for {root names} $groups {
    set values {}
    foreach name $names {
      if {[dict exists $offsets $name]} {
        lappend values [lindex [dict get $offsets $name] 1]
      }
    }
    if {[llength $values] < 16} {
      continue
    }
    set values [lsort -real $values]
    set early [lindex $values 0]
    set late [lindex $values end]
    puts [format "Port group %-40s %4d registers, %6.1f to %6.1f ps from the mean" \
      $root [llength $values] $early $late]
    if {$early > -$early_limit || $late > 15.0} {
      continue
    }
    set inst [$block findInst $root]
    set input [clock_input $inst]
    lassign [$input getAvgXY] ok x y
    insert_buffer -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name port_group_eco_$group_index -net_name port_group_eco_$group_index
    incr group_index
    incr moved
  }
  if {!$moved} {
    break
  }
}
puts "Port group delay buffers: $group_index"

# A register left beyond the limit gets a string of BUFx2 on its own clock
# pin, one per 15 ps that it lies beyond the aim. A single buffer gave 19 ps.
set early_step 15.0
set early_pins {}
dict for {name entry} [port_offsets $port_regs] {
  lassign $entry pin offset
  if {$offset < -$early_limit - 4.0} {
    set count [expr {int(ceil((-$offset - $early_aim) / $early_step))}]
    puts [format "Early port register %-50s %6.1f ps from the mean, %d buffers" $name $offset $count]
    lappend early_pins $pin $count
  }
}
set early_index 0
foreach {pin count} $early_pins {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name port_clock_eco_$early_index -net_name port_clock_eco_$early_index
    incr early_index
  }
}
puts "Port clock delay buffers: $early_index"

# ------------------------------------------------------------------------------
# Setup by Vt swap on the extracted parasitics
# ------------------------------------------------------------------------------
# A setup miss left after routing is mended without new wiring: each logic
# cell on a path under the margin at SS moves one Vt step faster, RVT to LVT
# and LVT to SLVT, in place (swapMaster). Registers, clock gates, macros and
# the clock network keep their cells. Rounds repeat on the new timing until no
# path is under the margin or no cell on them can step further. The margin
# of 3 ps covers the difference between this estimate and sign-off's reading.
# A faster cell shortens the short paths through it as well, so a cell whose
# output has less than the hold margin and 4 ps more at FF keeps its Vt.
set setup_margin 3.0
set hold_margin 10.0
set swap_hold_guard [expr {$hold_margin + 4.0}]
set vt_step {R L L SL}
set db [ord::get_db]

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [is_register $inst] || [string match ICG* [$master getName]]}]
}

# The cells of a path's data part, each with its output pin on the path:
# from its startpoint (a port, a register's output or a macro's output) on, so
# that the launching clock's buffers stay
proc data_cells {path_end} {
  set cells {}
  set started 0
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      set started 1
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_sequential $inst]} {
      set started 1
      continue
    }
    if {$started && [$pin is_driver]} {
      dict set cells [$inst getName] [list $inst $pin]
    }
  }
  return [dict values $cells]
}

# The hold slack at a pin, in ps
proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# The paths' cells are collected before any query or swap, since the timing
# update that either causes ends the paths' objects
proc swap_setup {label} {
  global setup_margin swap_hold_guard vt_step db
  set total 0
  for {set round 0} {$round < 6} {incr round} {
    set ends [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin \
                -group_path_count 10000 -endpoint_path_count 1]
    set count [llength $ends]
    set cells {}
    foreach path_end $ends {
      foreach cell [data_cells $path_end] {
        dict set cells [[lindex $cell 0] getName] $cell
      }
    }
    set swaps {}
    dict for {name cell} $cells {
      lassign $cell inst pin
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} continue
      if {![dict exists $vt_step $vt]} continue
      set target ${base}_ASAP7_75t_[dict get $vt_step $vt]
      set dont 0
      foreach pattern $::dont_use {
        if {[string match $pattern $target]} {set dont 1}
      }
      set new [$db findMaster $target]
      if {$dont || $new eq "NULL" || [hold_slack $pin] < $swap_hold_guard} continue
      lappend swaps $inst $new
    }
    foreach {inst new} $swaps {
      $inst swapMaster $new
    }
    set swapped [expr {[llength $swaps] / 2}]
    puts [format "%s round %d: %d endpoints under %.0f ps at SS, %d cells swapped" \
      $label $round $count $setup_margin $swapped]
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

set vt_swaps [swap_setup "Setup swap"]
figures swapped

# ------------------------------------------------------------------------------
# Hold buffers on the extracted parasitics
# ------------------------------------------------------------------------------
# The resizer cannot repair a detailed-routed database: with SPEF alone its
# buffering reads the stored global routes and stops (RSZ-0074), and on fresh
# global routes of run 7 it stopped the same way, on a net the router could
# not rebuild, while those routes read hold 100 ps short. The few hold misses
# that extraction leaves, all on scan-in paths in runs 6 and 7, are mended
# here directly: every endpoint under the margin at any corner gets BUFx2
# cells in front of its pin, about 8 ps each at FF, until the estimate clears
# it. The
# margin of 10 ps covers shift mode's 2 ps more hold uncertainty, which the
# flow's constraints do not carry, and the difference between this estimate
# and sign-off's reading: run 7's sign-off read 0.7 ps in shift mode on an
# m_ref_rdata path that this estimate, with a margin of 6 ps, had left alone.
set hold_index 0
for {set round 0} {$round < 4} {incr round} {
  set endpoints {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_margin \
                    -group_path_count 10000 -endpoint_path_count 1] {
      set pin [$path pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      dict set endpoints [get_full_name $pin] 1
    }
  }
  puts [format "Hold round %d: %d endpoints under %.0f ps at SS, TT or FF" $round [dict size $endpoints] $hold_margin]
  if {![dict size $endpoints]} {
    break
  }
  dict for {name unused} $endpoints {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name hold_eco_$hold_index -net_name hold_eco_$hold_index
    incr hold_index
  }
  read_parasitics $frozen
}
puts "Hold buffers: $hold_index"
figures repaired

# The hold buffers load their drivers, so setup is read again
incr vt_swaps [swap_setup "Setup swap after hold"]
puts "Vt swaps: $vt_swaps"
figures repaired

set values {}
dict for {name entry} [port_offsets $port_regs] {
  lappend values [list $name [lindex $entry 1]]
}
set values [lsort -real -index 1 $values]
puts [format "Port registers after the edits: %.1f ps (%s) to %.1f ps (%s) from the mean" \
  [lindex $values 0 1] [lindex $values 0 0] [lindex $values end 1] [lindex $values end 0]]

# A swap that sped up a short path as well is seen here
set hold_after [worst_hold]
if {$hold_after < 0} {
  puts [format "Warning: hold is %.1f ps after the setup swaps" $hold_after]
}

# Only the new cells move in legalization. The rest is locked so that the
# routed wiring around them stays valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name]
      && [footprint [dict get $masters $name]] eq [footprint [[$inst getMaster] getName]]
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
write_db $out/5_eco_edit.odb

# ECO_STOP=edit ends a diagnosis run before the detailed route
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "edit"} {
  exit
}

# The tree's root nets carry a non-default rule of double spacing. On a routed
# database the router checks their stored wires at that spacing, where its own
# pin access in the full route had used the default: on run 7, 419 of the 498
# markers left after two iterations stood between such a net's M1/M2 via at a
# cell pin and a supply rail, and 65 more between such a net and another, on
# wires the ECO never touched, and the router could not clear them. The rule is
# taken off before the route; the stored wires keep their spacing, and a
# rerouted clock net gets the default rule.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "Non-default rule taken off $ndr_nets nets"

# ECO_DRT_ITERS caps the router's iterations for a diagnosis run
set drt_iters [expr {[info exists ::env(ECO_DRT_ITERS)] ? $::env(ECO_DRT_ITERS) : 64}]

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair never touched. The wires of that cell's nets are destroyed
# too and the route runs again, up to three times.
for {set attempt 0} {$attempt < 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $drt_iters -verbose 1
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
