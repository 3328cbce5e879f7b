# ------------------------------------------------------------------------------
# cts.tcl    Clock tree, post-tree timing repair
# ------------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

load_design $out/4_place.odb

# The platform estimates clock wires at 51 ohm/um, while clock nets route on
# M4 to M7 at 12 to 20. They are estimated as M5, so that the tree is not
# overbuilt against a wire that is never drawn.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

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

# Walk from a port through combinational cells to the first registers, with
# direction "in" following loads and "out" following drivers. The walk goes
# 40 cells deep, since the ready inputs reach the whole W output register
# through buffer trees and the registers behind them count as port registers.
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
          dict set found [$inst getName] $inst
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
  return [dict values $found]
}

set port_regs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axis_|m_ref_|m_out_)} $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [port_registers $bterm $direction] {
    dict set port_regs [string map {\\ {}} [$inst getName]] $inst
  }
}
puts "Port registers: [dict size $port_regs]"

# ------------------------------------------------------------------------------
# Port register branch
# ------------------------------------------------------------------------------

# One buffer per clock net takes the port registers on that net, so that the
# tree builds them as their own branch and balances it against the rest.
set branches {}
dict for {name inst} $port_regs {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dict lappend branches [[$iterm getNet] getName] $iterm
    }
  }
}
set branch_index 0
dict for {net_name iterms} $branches {
  set registers 0
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[is_register [$iterm getInst]]} {
      incr registers
    }
  }
  if {[llength $iterms] < 2 || [llength $iterms] == $registers} {
    continue
  }
  set x 0
  set y 0
  set pins {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $iterms] / double($units)}] [expr {$y / [llength $iterms] / double($units)}]]
  insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L \
    -location $location -buffer_name port_clock_branch_$branch_index -net_name port_clock_$branch_index
  puts "Port branch $branch_index: [llength $iterms] registers on $net_name"
  incr branch_index
}

# ------------------------------------------------------------------------------
# SRAM branches
# ------------------------------------------------------------------------------
# Left on their clock nets, the SRAMs go onto one macro tree of their own and
# are clocked far from their interface registers. Each clock pin is taken off
# its net onto a buffer placed at the macro, which the tree builder treats as
# a register-level sink and balances with the registers.
set units [$block getDbUnitsPerMicron]
set sram_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set box [$inst getBBox]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {$x + 2 * $units}]
  } else {
    set x [expr {$x - 2 * $units}]
  }
  insert_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins [$inst getName]/clk] \
    -buffer_cell BUFx16f_ASAP7_75t_L -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name sram_clock_branch_$sram_index -net_name sram_clock_$sram_index
  incr sram_index
}
puts "SRAM branches: $sram_index"

# ------------------------------------------------------------------------------
# Tree build
# ------------------------------------------------------------------------------

repair_clock_inverters
clock_tree_synthesis \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Tree buffers are legalized before the arrivals are measured, since the
# moves alone shift a branch by 25 ps
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port branch alignment
# ------------------------------------------------------------------------------
# The tree builder balances gated branches only coarsely, and a port branch can
# come out 40 ps or more ahead of the mean arrival. Delay buffers go in ahead
# of the branch root, one per round, until each port group's mean sits within
# 8 ps, and its earliest register within 30 ps where the latest has room.
# Extraction of run 6 put the writer's gated branch 22 ps further ahead of the
# mean than this placement estimate did (the W output register at -36.6 ps
# against -12.5 ps, its earliest at -48.3), while the other port groups moved
# by 8 ps at most; the 8 ps window keeps such a group inside the 45 ps bound.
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
dict for {name inst} $port_regs {
  set root [branch_root $inst]
  if {$root ne "NULL"} {
    dict lappend groups [$root getName] $name
  }
}

set delay_index 0
for {set round 0} {$round < 8} {incr round} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  set members {}
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners ss]}]
    dict set members [get_full_name [$pin instance]] [dict get $corners ss]
  }
  set mean [expr {$sum / [dict size $latencies]}]

  set moved 0
  dict for {root names} $groups {
    set offsets {}
    foreach name $names {
      if {[dict exists $members $name]} {
        lappend offsets [expr {([dict get $members $name] - $mean) * 1e12}]
      }
    }
    if {![llength $offsets]} {
      continue
    }
    set offsets [lsort -real $offsets]
    set early [lindex $offsets 0]
    set late [lindex $offsets end]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts [format "Port group %-48s %4d registers, %6.1f ps from the mean (%.1f to %.1f)" \
      $root [llength $offsets] $offset $early $late]
    if {$offset > -8.0 && ($early > -30.0 || $late > 15.0)} {
      continue
    }
    set inst [$block findInst $root]
    set input [clock_input $inst]
    lassign [$input getAvgXY] ok x y
    insert_buffer -net [get_nets [[$input getNet] getName]] \
      -load_pins [get_pins [$inst getName]/[[$input getMTerm] getName]] \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name port_clock_delay_$delay_index -net_name port_clock_delay_$delay_index
    incr delay_index
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
puts "Port delay buffers: $delay_index"

# ------------------------------------------------------------------------------
# Stray sinks
# ------------------------------------------------------------------------------
# The tree builder can leave a lone sink far from its cluster on an upper
# tree net, such as a reset synchronizer near the west pins, where its clock
# pin sees over 100 ps of slew. Such a sink gets a buffer of its own beside it.
set scene [sta::find_scene ss]
set stray_index 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[$vertex slew_scenes_string rise [list $scene] max 0 2] < 50.0} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell BUFx12_ASAP7_75t_L \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name clock_stray_buffer_$stray_index -net_name clock_stray_$stray_index
  incr stray_index
}
puts "Stray sink buffers: $stray_index"
if {$stray_index} {
  detailed_placement
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now that the latencies exist.
set ::clock_tree_built 1
read_constraints constraints/fbc.sdc
set_propagated_clock [all_clocks]

detailed_placement
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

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

# The hold margin of 10 ps covers the gap between placement estimates and the
# extracted wires on short paths. The SRAM inputs need about 50 ps of hold at
# every corner from their own Liberty, which the repair sees directly. Scan-in
# hops are only mended here where they fail, since the global route repairs
# them on better parasitics (run 10 put 5,449 cells on them at this stage).
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_hold 10 0

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set timing $reports/5_cts_timing.txt
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $timing
report_checks -corner ff -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $timing
report_clock_skew -setup -digits 1 >> $timing
report_clock_skew -hold -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Clock pin slew and the port registers' offset from the mean arrival
set lines {}
foreach corner {ss ff} {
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
dict for {clock pins} [::clock_arrival::latencies {}] {
  foreach corner {ss ff} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {[string match *u_macro/* [get_full_name $pin]]} {
        continue
      }
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
    set mean [expr {$sum / $count}]
    set ranges {}
    dict for {pin corners} $pins {
      set name [get_full_name [$pin instance]]
      if {[string match *u_macro $name]} {
        set group SRAMs
      } elseif {[dict exists $port_regs $name]} {
        set group "port registers"
      } else {
        continue
      }
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      if {![dict exists $ranges $group]} {
        dict set ranges $group [list $offset $offset]
      }
      lassign [dict get $ranges $group] low high
      dict set ranges $group [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
    }
    set spread [lsort -real [lmap {pin corners} $pins {dict get $corners $corner}]]
    lappend lines [format "%-30s %10.1f" "arrival spread, $clock, [string toupper $corner] (ps)" \
      [expr {([lindex $spread end] - [lindex $spread 0]) * 1e12}]]
    dict for {group range} $ranges {
      lappend lines [format "%-30s %5.1f to %5.1f" "$group, $clock, [string toupper $corner] (ps)" {*}$range]
    }
  }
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
set handle [open $reports/5_cts_summary.txt w]
puts $handle [format "%-30s %10d"   "placed cells"         $cells]
puts $handle [format "%-30s %10.1f" "SLVT share (%)"       [expr {100.0 * $slvt / $cells}]]
puts $handle [format "%-30s %10.1f" "setup WNS, SS (ps)"   [sta::worst_slack -corner ss -max]]
puts $handle [format "%-30s %10.1f" "setup TNS, SS (ps)"   [sta::total_negative_slack -corner ss -max]]
puts $handle [format "%-30s %10.1f" "hold WNS, FF (ps)"    [sta::worst_slack -corner ff -min]]
puts $handle [format "%-30s %10.1f" "hold TNS, FF (ps)"    [sta::total_negative_slack -corner ff -min]]
foreach line $lines {
  puts $handle $line
}
close $handle
puts [exec cat $reports/5_cts_summary.txt]

write_db $out/5_cts.odb
