# ------------------------------------------------------------------------------
# eco_bridge.tcl    Bridge crossing ECO on the released database
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl

set frozen  $::env(FROZEN_DIR)
set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# The bridge's cells of the release's netlist and of the patched one, as
# eco/bridge_cells.py lists them
source $out/bridge_old.tcl
set old_cells    $bridge_cells
set old_boundary $bridge_boundary
source $out/bridge_new.tcl
set new_cells    $bridge_cells
set new_boundary $bridge_boundary

read_db $frozen/6_final.odb
set db     [ord::get_db]
set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set prefix u_apb_bridge.

proc footprint {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} name
  return $name
}

# A renamed register counts under its old name, so that its clock leaf and
# other untouched nets keep their wiring
set renamed {}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::renamed $name]} {
      set name [dict get $::renamed $name]
    }
    lappend pins [list $name [[$iterm getMTerm] getName] \
      [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc register_base {name} {
  regsub {\$.*$} $name {} base
  return $base
}

proc is_flop_master {master_name} {
  return [regexp {^(DFFHQN|SDFH)x} $master_name]
}

# ------------------------------------------------------------------------------
# Snapshot of the routed block
# ------------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
# Cells without loads in the release are not the edit's to sweep
proc is_dead_at_start {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 1 }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { return 0 }
    return 1
  }
  return 0
}
set dead_before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE" && [is_dead_at_start $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
puts "Cells without loads in the release: [dict size $dead_before]"

set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ------------------------------------------------------------------------------
# Registers: kept, new and removed
# ------------------------------------------------------------------------------
# A register of the patched netlist whose name the database holds keeps its
# cell, place, clock leaf and chain position, and gets its new inputs.
set old_flops {}
set old_logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name]} continue
  if {[is_flop_master [[$inst getMaster] getName]]} {
    dict set old_flops [register_base $name] $inst
  } else {
    lappend old_logic $inst
  }
}

set kept {}
set new_flops {}
set new_logic {}
foreach cell $new_cells {
  lassign $cell name master pins
  if {[is_flop_master $master]} {
    set base [register_base $name]
    if {[dict exists $old_flops $base]} {
      dict set kept $name [dict get $old_flops $base]
    } else {
      lappend new_flops $cell
    }
  } else {
    lappend new_logic $cell
  }
}
set kept_bases {}
dict for {name inst} $kept {
  dict set kept_bases [register_base $name] 1
}
set removed_flops {}
dict for {base inst} $old_flops {
  if {![dict exists $kept_bases $base]} {
    lappend removed_flops $inst
  }
}
puts [format "Registers: %d kept, %d new, %d removed; logic cells: %d old, %d new" \
  [dict size $kept] [llength $new_flops] [llength $removed_flops] [llength $old_logic] [llength $new_logic]]

# ------------------------------------------------------------------------------
# Slots of the new registers
# ------------------------------------------------------------------------------
# Each new register takes over the cell of a removed register of its own
# clock, renamed, with its place, clock leaf, scan enable and chain position.
# Its clock pin then stays on a leaf that drove bridge registers before,
# within the leaf's fanout, its wiring and its clock-pin slew, never on the
# clock port's net at the tree's root.
# Synchronizer first stages take the slots of removed first stages, so that
# their chain neighbours stay as before.
proc new_clock {cell} {
  foreach {pin net} [lindex $cell 2] {
    if {$pin eq "CLK"} { return $net }
  }
  error "[lindex $cell 0] has no clock pin"
}

proc is_first_stage {name} {
  return [string match *_sync.* $name]
}

set slots {}
foreach clock {core_clk pclk} {
  set wanted {}
  foreach cell $new_flops {
    if {[new_clock $cell] eq $clock} {
      lappend wanted [list [expr {![is_first_stage [lindex $cell 0]]}] [lindex $cell 0] $cell]
    }
  }
  set free {}
  foreach inst $removed_flops {
    if {[clock_port [$inst findITerm CLK]] eq $clock} {
      lappend free [list [expr {![is_first_stage [$inst getName]]}] [$inst getName] $inst]
    }
  }
  set wanted [lsort -index 0 -integer [lsort -index 1 $wanted]]
  set free   [lsort -index 0 -integer [lsort -index 1 $free]]
  if {[llength $wanted] > [llength $free]} {
    error "$clock: [llength $wanted] new registers against [llength $free] removed ones"
  }
  foreach entry $wanted slot $free {
    if {$entry eq ""} break
    dict set slots [lindex $entry 1] [lindex $slot 2]
  }
}

# ------------------------------------------------------------------------------
# Scan chains before the edit
# ------------------------------------------------------------------------------
# A chain is followed from its scan_in port through input, hold and repair
# buffers to each SI pin, and from each register's QN net on
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set chains {}
set chain_inputs {}
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set flops {}
  while 1 {
    set next [scan_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "scan chain $chain forks after [llength $flops] registers"
    }
    set flop [lindex $next 0]
    if {![llength $flops]} {
      lappend chain_inputs [[$flop findITerm SI] getNet]
    }
    lappend flops [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
  lappend chains $flops
}

# ------------------------------------------------------------------------------
# Nets of the patched bridge
# ------------------------------------------------------------------------------
# Nets shared with the rest of the block are found through the release's own
# bridge pins: an input through a pin that read it, an output through the pin
# that drove it. A repair buffer inside the bridge is looked through.
set old_pins {}
foreach cell $old_cells {
  lassign $cell name master pins
  foreach {pin net} $pins {
    dict lappend old_pins $net [list $name $pin]
  }
}

proc bridge_pins {net} {
  global prefix
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match $prefix* [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc database_net {signal side} {
  global old_pins block prefix
  # The release's net of that name, where the bridge still uses it
  set net [$block findNet $signal]
  if {$net ne "NULL"} {
    foreach iterm [bridge_pins $net] {
      if {($side eq "out") == [$iterm isOutputSignal]} {
        return $net
      }
    }
  }
  if {![dict exists $old_pins $signal]} {
    error "boundary net $signal is not on the release's bridge"
  }
  foreach entry [dict get $old_pins $signal] {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {($side eq "out") != [$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    while {$side eq "in" && $net ne "NULL"} {
      set driver "NULL"
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { set driver $term }
      }
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      if {![string match $prefix* [$driver_inst getName]]
          || ![regexp {^(BUF|HB)} [[$driver_inst getMaster] getName]]} break
      set net [[$driver_inst findITerm A] getNet]
    }
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no pin of the release's bridge carries $signal in the database"
}

set net_map {}
foreach entry $new_boundary {
  lassign $entry signal side
  if {$signal in {core_clk pclk}} continue
  dict set net_map $signal [database_net $signal $side]
}

# A kept register's output net stays, with its scan load. A new register
# takes over the cell of a removed one (its slot) with that cell's output net.
set reused $kept
dict for {name inst} $slots {
  dict set reused $name $inst
}
dict for {name inst} $reused {
  foreach cell $new_cells {
    if {[lindex $cell 0] ne $name} continue
    foreach {pin signal} [lindex $cell 2] {
      if {$pin ne "QN"} continue
      set net [[$inst findITerm QN] getNet]
      if {[dict exists $net_map $signal] && [dict get $net_map $signal] ne $net} {
        error "$name drives $signal, which the database carries on another net"
      }
      dict set net_map $signal $net
    }
  }
}

set nets_added 0
foreach cell $new_cells {
  foreach {pin signal} [lindex $cell 2] {
    if {$signal in {core_clk pclk} || [dict exists $net_map $signal]} continue
    if {![string match $prefix* $signal]} {
      error "new net $signal is outside the bridge but not on its boundary"
    }
    set name ${prefix}eco_[string range $signal [string length $prefix] end]
    dict set net_map $signal [odb::dbNet_create $block $name]
    incr nets_added
  }
}
puts "Nets: [dict size $net_map] mapped, $nets_added of them new"

# A new cell that drives a net of the rest of the block takes the size and
# Vt of the release's driver of that net where both are the same kind of
# cell. The release's repair sized those drivers for the buffer trees behind
# them, which stay, and synthesis gives the smallest size.
proc cell_kind {master_name} {
  if {[regexp {^(.*?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master_name - kind]} {
    return $kind
  }
  return $master_name
}

set driver_masters {}
foreach entry $new_boundary {
  lassign $entry signal side
  if {$side ne "out"} continue
  set net [dict get $net_map $signal]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match $prefix* [[$term getInst] getName]]} {
      dict set driver_masters $signal [[[$term getInst] getMaster] getName]
    }
  }
}

# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
set changes [open $reports/7_bridge_changes.tsv w]
puts $changes "change\tcell\tmaster\treason"

# Release's logic and removed registers go first, so that no net has two drivers
set slot_of {}
dict for {name inst} $slots {
  dict set slot_of [$inst getName] $name
}
foreach inst $old_logic {
  puts $changes "removed\t[$inst getName]\t[[$inst getMaster] getName]\tlogic of the release's bridge"
  odb::dbInst_destroy $inst
}
foreach inst $removed_flops {
  set name [$inst getName]
  if {[dict exists $slot_of $name]} {
    puts $changes "removed\t$name\t[[$inst getMaster] getName]\tregister of the release's bridge, its cell renamed [dict get $slot_of $name]"
  } else {
    puts $changes "removed\t$name\t[[$inst getMaster] getName]\tregister of the release's bridge"
    odb::dbInst_destroy $inst
  }
}

# Kept and renamed registers take their new data inputs
set added {}
dict for {name inst} $reused {
  foreach cell $new_cells {
    if {[lindex $cell 0] ne $name} continue
    if {[new_clock $cell] ne [clock_port [$inst findITerm CLK]]} {
      error "$name would change clock"
    }
    foreach {pin signal} [lindex $cell 2] {
      if {$pin ne "D"} continue
      set iterm [$inst findITerm D]
      $iterm disconnect
      $iterm connect [dict get $net_map $signal]
    }
  }
  if {![dict exists $kept $name]} {
    set old_name [$inst getName]
    $inst rename $name
    dict set renamed $name $old_name
    puts $changes "added\t$name\t[[$inst getMaster] getName]\tregister of the patched bridge in the cell of $old_name"
    lappend added $inst
  }
}

set logic_added {}
set sized 0
foreach cell $new_logic {
  lassign $cell name master pins
  foreach {pin signal} $pins {
    if {$pin eq "Y" && [dict exists $driver_masters $signal]} {
      set old [dict get $driver_masters $signal]
      if {[cell_kind $old] eq [cell_kind $master] && $old ne $master} {
        set master $old
        incr sized
      }
    }
  }
  set cell_master [$db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no master $master for $name"
  }
  set name ${prefix}eco_[string range $name [string length $prefix] end]
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin signal} $pins {
    [$inst findITerm $pin] connect [dict get $net_map $signal]
  }
  puts $changes "added\t$name\t$master\tlogic of the patched bridge"
  lappend logic_added $inst
}
puts "Boundary drivers sized as the release's: $sized"


# ------------------------------------------------------------------------------
# Scan chains after the edit
# ------------------------------------------------------------------------------
# Each new register takes its slot's chain position, and a removed register
# without a successor leaves the chain. The core_clk chains are then evened
# out by moving their borders along the stitching order, so that they stay
# within one register of each other and each chain keeps its area.
set successor $slot_of
set chains_after {}
foreach flops $chains {
  set list {}
  foreach name $flops {
    if {[dict exists $successor $name]} {
      lappend list [dict get $successor $name]
    } elseif {[$block findInst $name] ne "NULL"} {
      lappend list $name
    }
  }
  lappend chains_after $list
}

set core_chains [expr {$::scan_chains - 1}]
set order {}
set borders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend order {*}[lindex $chains_after $chain]
  lappend borders [llength $order]
}
set total [llength $order]
set short [expr {$total / $core_chains}]
set long_count [expr {$total % $core_chains}]

# Fewest register moves: a search over which chains get the longer length
set best [dict create 0 [list 0 {}]]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set next {}
  dict for {longs entry} $best {
    lassign $entry cost lengths
    set end [expr {[::tcl::mathop::+ 0 {*}$lengths]}]
    foreach extra {0 1} {
      set count [expr {$longs + $extra}]
      if {$count > $long_count} continue
      set length [expr {$short + $extra}]
      set border [expr {$end + $length}]
      set step [expr {$cost + abs($border - [lindex $borders $chain])}]
      if {![dict exists $next $count] || [lindex [dict get $next $count] 0] > $step} {
        dict set next $count [list $step [concat $lengths $length]]
      }
    }
  }
  set best $next
}
lassign [dict get $best $long_count] moves lengths
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [lindex $lengths $chain]
  lset chains_after $chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length
}
puts "Core chains evened out with $moves registers moving across borders: $lengths"

proc start_name {name} {
  if {[dict exists $::renamed $name]} {
    return [dict get $::renamed $name]
  }
  return $name
}

set stitched 0
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set flops [lindex $chains_after $chain]
  # No chain ends on a synchronizer's first stage
  for {set last [expr {[llength $flops] - 1}]} {$last > 0} {incr last -1} {
    if {![is_first_stage [lindex $flops $last]]} break
  }
  if {$last < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }
  lset chains_after $chain $flops
  set before [lindex $chains $chain]
  set previous ""
  foreach name $flops {
    set inst [$block findInst $name]
    set index [lsearch -exact $before [start_name $name]]
    set same [expr {$index >= 0 && (($index == 0 && $previous eq "")
                    || ($index > 0 && [lindex $before [expr {$index - 1}]] eq [start_name $previous]))}]
    if {!$same} {
      set si [$inst findITerm SI]
      $si disconnect
      if {$previous eq ""} {
        # The chain's input net, as its first register saw it
        $si connect [lindex $chain_inputs $chain]
      } else {
        $si connect [[[$block findInst $previous] findITerm QN] getNet]
      }
      incr stitched
    }
    set previous $name
  }
  # scan_out follows the chain's last register. The walk goes up the port's
  # buffers while each drives only the next, and stops below a buffer that
  # also drives functional loads, which keeps its input.
  if {[lindex $before end] ne [start_name $previous]} {
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set stage "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set stage [$term getInst] }
    }
    if {$stage eq "NULL" || ![regexp {^(BUF|HB)} [[$stage getMaster] getName]]} {
      error "scan_out\[$chain\] has no port buffer"
    }
    while 1 {
      set input [$stage findITerm A]
      set upstream [$input getNet]
      set driver "NULL"
      set loads 0
      foreach term [$upstream getITerms] {
        if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
      }
      if {$driver ne "NULL" && $loads == 1 && ![llength [$upstream getBTerms]]
          && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set stage $driver
        continue
      }
      $input disconnect
      $input connect [[[$block findInst $previous] findITerm QN] getNet]
      break
    }
    incr stitched
  }
}
puts "Scan links changed: $stitched"
set handle [open $reports/7_bridge_chains.txt w]
for {set chain 0} {$chain < $::scan_chains} {incr chain} {
  set flops [lindex $chains_after $chain]
  puts $handle [format "%2d %5d %5d %s" $chain [llength [lindex $chains $chain]] [llength $flops] [lindex $flops end]]
}
close $handle

# ------------------------------------------------------------------------------
# Dead gates
# ------------------------------------------------------------------------------
# Repair, hold and port buffers that served only the release's bridge lose
# their loads and are swept, the rest of the block keeps its cells
proc is_dead {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach term [$net getITerms] {
      if {$term ne $iterm} { return 0 }
    }
  }
  return [expr {$outputs > 0}]
}

set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[dict exists $dead_before [$inst getName]]} continue
    if {[is_dead $inst]} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    puts $changes "removed\t[$inst getName]\t[[$inst getMaster] getName]\tdead after the edit: it drove only the release's bridge"
    odb::dbInst_destroy $inst
    incr swept
  }
}
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "Dead cells swept: $swept; empty nets removed: $empty"

# ------------------------------------------------------------------------------
# Placement of the new logic
# ------------------------------------------------------------------------------
# A new cell starts at the mean of the placed pins on its nets, and the
# detailed placer moves only the new cells
proc pin_centre {inst placed} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 40} continue
    foreach term $terms {
      set other [$term getInst]
      if {$other eq $inst || ![dict exists $placed [$other getName]]} continue
      lassign [$other getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    dict set placed [$inst getName] 1
  }
}
set waiting $logic_added
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
  set still {}
  foreach inst $waiting {
    set centre [pin_centre $inst $placed]
    if {![llength $centre]} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $still
}
if {[llength $waiting]} {
  error "[llength $waiting] new cells have no placed neighbour"
}

set movable {}
foreach inst $logic_added {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Cells of the release that moved or changed master, expected none
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [start_name [$inst getName]]
  if {![dict exists $start_places $name]} continue
  lassign [dict get $start_places $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts $changes "moved\t$name\t$master\tlegalization"
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    puts $changes "resized\t$name\t[[$inst getMaster] getName]\tswap"
    incr resized
  }
}
# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $changes "rerouted\t$name\t-\tpins changed"
    incr changed
  }
}
close $changes
puts [format "Cells added %d, removed %d, moved %d, resized %d; nets rerouted %d" \
  [expr {[llength $added] + [llength $logic_added]}] \
  [expr {[llength $old_logic] + [llength $removed_flops] + $swept}] $moved $resized $changed]

global_route -end_incremental -allow_congestion
write_db $out/5_eco_edit.odb

if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "edit"} {
  exit
}

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the edit never touched. That cell's nets are rerouted too.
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
  }
}
if {$failed} {
  error "detailed route still stops on pins without access points: $message"
}
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [exec cat $reports/5_route_drc.rpt]]]
}
puts "Detailed route violations: $markers"
if {![design_is_routed -verbose]} {
  error "bridge ECO route left unrouted nets"
}
write_db $out/5_route.odb
