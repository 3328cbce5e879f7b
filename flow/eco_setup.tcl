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

set handle [open $swap_list w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $handle [list [$inst getName] $master]
  }
}
close $handle
