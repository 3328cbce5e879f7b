# ------------------------------------------------------------------------------
# eco_setup.tcl    Setup swaps on the ECO's rerouted database
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl

set out $::env(ECO_DIR)
set reports $out/reports
set swap_list $out/objects/eco_setup_swaps.txt
file mkdir $out/objects

# Extraction drops the router's patches from the database, so the swaps are
# found in one session (ECO_SETUP_STEP=find) and made on the routed database
# in a second (apply)
if {$::env(ECO_SETUP_STEP) eq "apply"} {
  read_db $out/5_route_clean.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set handle [open $swap_list]
  set swaps 0
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set inst [$block findInst $name]
    set new [$db findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "eco_setup: cannot swap $name to $master"
    }
    $inst swapMaster $new
    incr swaps
  }
  close $handle
  puts "Vt swaps made: $swaps"
  write_db $out/5_route.odb
  exit
}

set corners {ss tt ff}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [string toupper $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_db $out/5_route_clean.odb
set ::clock_tree_built 1
set_parasitics
foreach pattern $::dont_use {
  set_dont_use [get_lib_cells */$pattern]
}
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------
# The reroute around the ECO's markers moves wires that the ECO timed (run 16:
# setup -3.1 ps at SS on m_out_wdata[160] after it, +11.3 ps before). The
# block is extracted as finishing does, with the SPEF read before the
# constraints, as in sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/objects/eco_setup.spef
foreach corner $corners {
  read_spef -corner $corner $out/objects/eco_setup.spef
}
read_constraints constraints/fbc.sdc
set_propagated_clock [all_clocks]

proc worst_hold {} {
  set worst 1e9
  foreach corner $::corners {
    set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
  }
  return $worst
}

proc figures {label} {
  puts [format "%-10s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS, all corners %7.1f ps" $label \
    [sta::worst_slack -corner ss -max] [sta::total_negative_slack -corner ss -max] [worst_hold]]
}

figures rerouted

# ------------------------------------------------------------------------------
# Setup by Vt swap
# ------------------------------------------------------------------------------
# The ECO's own swap, unchanged: cells keep their place and pins, so no wire
# moves.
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
puts "Vt swaps: $vt_swaps"
figures swapped

# ------------------------------------------------------------------------------
# Slew by Vt swap
# ------------------------------------------------------------------------------
# A driver too weak for its wire gets the next faster Vt, in place, while its
# hold slack allows. Run 17: the flow's hold buffer on s_axis_tlast
# (HB4xp67, R) gave 329 ps at SS against the kit's 320 ps, with 95 ps of
# hold slack left.
proc slew_drivers {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set pins [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$)} $log]
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "eco_setup: [sta::max_slew_violation_count] slew violations, [llength $pins] read from the report"
  }
  set drivers {}
  foreach name $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco_setup: slew violation on $name, which is no instance pin"
    }
    foreach member [[$iterm getNet] getITerms] {
      if {[$member isOutputSignal]} {
        dict set drivers [[$member getInst] getName] $member
      }
    }
  }
  return $drivers
}

proc swap_slew {} {
  global swap_hold_guard vt_step db
  set total 0
  for {set round 0} {$round < 3} {incr round} {
    set swaps {}
    dict for {name iterm} [slew_drivers] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} continue
      set target ${base}_ASAP7_75t_[dict get $vt_step $vt]
      set dont 0
      foreach pattern $::dont_use {
        if {[string match $pattern $target]} {set dont 1}
      }
      foreach pattern $::hold_cells {
        if {[string match $pattern $target]} {set dont 0}
      }
      set new [$db findMaster $target]
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if {$dont || $new eq "NULL" || [hold_slack $pin] < $swap_hold_guard} continue
      lappend swaps $inst $new
    }
    foreach {inst new} $swaps {
      $inst swapMaster $new
    }
    set swapped [expr {[llength $swaps] / 2}]
    puts [format "Slew swap round %d: %d slew violations, %d drivers swapped" \
      $round [sta::max_slew_violation_count] $swapped]
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

puts "Slew swaps: [swap_slew]"
puts "Slew violations left: [sta::max_slew_violation_count]"
figures slew

# ------------------------------------------------------------------------------
# Port register skew by clock buffer Vt swap
# ------------------------------------------------------------------------------
# The cleanup's reroute moves port register clocks against the ECO's reading
# (run 18: the writer's response registers at +54.6 ps from the mean at SS,
# +38.7 ps in the ECO). The latest port register's clock buffers go one Vt
# faster in place, from its leaf up, one a round, until every port register
# lies within the aim.
set skew_aim 43.0

# Registers reached from a port through at most 40 combinational cells, as
# the ECO counts them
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
  return $found
}

set port_regs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_axis_|m_ref_|m_out_|scan_in|scan_out)} [$bterm getName]]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  dict for {name inst} [port_registers $bterm $direction] {
    dict set port_regs [string map {\\ {}} $name] $inst
  }
}

# Port registers with their offsets from the mean core_clk arrival at SS, in
# ps, earliest first
proc port_offsets {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set sum 0.0
  dict for {pin corners} $latencies {
    set sum [expr {$sum + [dict get $corners ss]}]
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set offsets {}
  dict for {pin corners} $latencies {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::port_regs $name]} {
      lappend offsets [list [dict get $::port_regs $name] [expr {([dict get $corners ss] - $mean) * 1e12}]]
    }
  }
  return [lsort -real -index 1 $offsets]
}

# The buffers of a register's clock path, from its leaf up to the first cell
# that is no buffer (a clock gate or the clock port)
proc clock_buffers {inst} {
  set buffers {}
  set iterm NULL
  foreach candidate [$inst getITerms] {
    if {[[$candidate getMTerm] getSigType] eq "CLOCK"} {
      set iterm $candidate
    }
  }
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} {
      break
    }
    lappend buffers $cell
    set iterm [$cell findITerm A]
  }
  return $buffers
}

# The next Vt of a cell in the given order, or NULL
proc vt_next {inst order} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt] || ![dict exists $order $vt]} {
    return NULL
  }
  return [$::db findMaster ${base}_ASAP7_75t_[dict get $order $vt]]
}

proc swap_skew {} {
  global skew_aim vt_step
  set total 0
  for {set round 0} {$round < 12} {incr round} {
    set offsets [port_offsets]
    lassign [lindex $offsets end] latest late
    lassign [lindex $offsets 0] earliest early
    puts [format "Port registers, round %d: %.1f ps (%s) to %.1f ps (%s) from the mean"       $round $early [$earliest getName] $late [$latest getName]]
    if {$late <= $skew_aim} {
      break
    }
    set swapped 0
    foreach buffer [clock_buffers $latest] {
      set new [vt_next $buffer $vt_step]
      if {$new ne "NULL"} {
        puts "Clock buffer [$buffer getName] to [$new getName]"
        $buffer swapMaster $new
        set swapped 1
        break
      }
    }
    if {!$swapped} {
      puts "No clock buffer left to swap above [$latest getName]"
      break
    }
    incr total
  }
  return $total
}

puts "Clock buffer swaps for port skew: [swap_skew]"
figures skew

# ------------------------------------------------------------------------------
# Hold by Vt swap
# ------------------------------------------------------------------------------
# Hold misses of a few ps after the reroute (run 18: m_out_wready into
# u_writer.w_head_next[1], -1.3 ps at FF in func and -3.3 ps in shift, whose
# hold uncertainty is 2 ps larger) are mended without new cells or wires. The
# data cells of a path go one Vt slower while their setup slack allows, and
# then the capture register's leaf clock buffer and its parent go one Vt
# faster, one a round. Higher buffers are left alone, since they move the
# launch of many other paths as well. The aim covers the shift mode's larger
# hold uncertainty and this stage's extraction, which read the worst of them
# 2 ps better than sign-off.
set hold_aim 6.0
set hold_clock_levels 2
set slow_step {SL L L R}
set slow_setup_guard [expr {$setup_margin + 15.0}]

# The data cells of a hold path, from the last port or register output on.
# A port's budget hangs on a reference register's clock, whose buffers come
# first on the path and must stay as they are. The path lists its pins from
# the endpoint back.
proc hold_cells {path_end} {
  set cells {}
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[$pin is_top_level_port]} {
      set cells {}
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[is_sequential $inst]} {
      if {[$pin is_driver]} {
        set cells {}
      }
      continue
    }
    if {[$pin is_driver]} {
      dict set cells [$inst getName] [list $inst $pin]
    }
  }
  return [dict values $cells]
}

proc setup_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

proc swap_hold {} {
  global hold_aim hold_clock_levels slow_step slow_setup_guard vt_step
  set total 0
  set clocked {}
  for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_aim \
                -group_path_count 1000 -endpoint_path_count 1]
    set count [llength $ends]
    set paths {}
    foreach path_end $ends {
      set end_pin [[$path_end vertex] pin]
      set capture NULL
      if {![$end_pin is_top_level_port]} {
        set capture [sta::sta_to_db_inst [$end_pin instance]]
      }
      lappend paths $capture [hold_cells $path_end]
    }
    set plan {}
    foreach {capture path_cells} $paths {
      set cells {}
      foreach cell $path_cells {
        lassign $cell inst pin
        set new [vt_next $inst $slow_step]
        if {$new ne "NULL" && [setup_slack $pin] >= $slow_setup_guard} {
          lappend cells $inst $new
        }
      }
      lappend plan $capture $cells
    }
    set swapped 0
    foreach {capture cells} $plan {
      if {[llength $cells]} {
        foreach {inst new} $cells {
          if {[[$inst getMaster] getName] ne [$new getName]} {
            $inst swapMaster $new
            incr swapped
          }
        }
        continue
      }
      # One clock buffer of the capture register a round
      if {$capture eq "NULL" || [dict exists $clocked [$capture getName] $round]} continue
      foreach buffer [lrange [clock_buffers $capture] 0 [expr {$hold_clock_levels - 1}]] {
        set new [vt_next $buffer $vt_step]
        if {$new ne "NULL"} {
          puts "Clock buffer [$buffer getName] to [$new getName] for [$capture getName]"
          $buffer swapMaster $new
          dict set clocked [$capture getName] $round 1
          incr swapped
          break
        }
      }
    }
    puts [format "Hold swap round %d: %d endpoints under %.0f ps, %d cells swapped" \
      $round $count $hold_aim $swapped]
    incr total $swapped
    if {!$swapped} break
  }
  return $total
}

puts "Hold swaps: [swap_hold]"
figures hold

incr vt_swaps [swap_setup "Setup swap after skew and hold"]
figures final
set offsets [port_offsets]
puts [format "Port registers after the swaps: %.1f to %.1f ps from the mean" \
  [lindex $offsets 0 1] [lindex $offsets end 1]]

set handle [open $swap_list w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $handle [list [$inst getName] $master]
  }
}
close $handle
