# ------------------------------------------------------------------------------
# check_floorplan.tcl    Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/check_floorplan.tcl
# FLOORPLAN_DB, PLACED_DB and SETTINGS name other inputs than the defaults.

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set floorplan_db [input FLOORPLAN_DB build/fbc/2_floorplan.odb]
set placed_db    [input PLACED_DB build/fbc/4_place.odb]
set settings     [input SETTINGS flow/settings.tcl]
set limits       signoff/fbc.limits.toml

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
# From the requirements: halo and scan. The outline and the layers come
# from the locked limits.
set target_halo        1.5
set target_channel     12.0
set target_chains      16
set target_pclk_chain  15
set north_prefixes     {s_axis_ m_ref_ m_out_}

set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $text - top_signal_layer] ||
    ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $text - top_supply_layer]} {
  puts "FAIL limits: no routing layers in $limits"
  exit 1
}
if {![regexp {figure\s*=\s*"die_area_um2"[^\n]*\nmin\s*=\s*([0-9.]+)\nmax\s*=\s*([0-9.]+)} $text - area_min area_max] ||
    ![regexp {figure\s*=\s*"die_aspect"[^\n]*\n[^\n]*\nmin\s*=\s*([0-9.]+)\nmax\s*=\s*([0-9.]+)} $text - aspect_min aspect_max]} {
  puts "FAIL limits: no frozen outline in $limits"
  exit 1
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts [format "PASS %-26s %s" $name $detail]
  } else {
    puts [format "FAIL %-26s %s" $name $detail]
    incr ::failures
  }
}

foreach file [list $floorplan_db $placed_db $settings] {
  if {![file readable $file]} {
    puts "FAIL inputs: cannot read $file"
    exit 1
  }
}
source $settings

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {name} { return [lsearch -exact $::layers $name] }
set top_signal [layer_index $top_signal_layer]
set top_supply [layer_index $top_supply_layer]

set outline_area [expr {$die_width * $die_height}]
result settings/outline [expr {$outline_area >= $area_min && $outline_area <= $area_max &&
  $die_width / $die_height >= $aspect_min && $die_width / $die_height <= $aspect_max}] \
  [format "%.2f x %.2f um, %.1f um2" $die_width $die_height $outline_area]
result settings/halo        [expr {abs($macro_halo - $target_halo) < 1e-6}] "$macro_halo um"
result settings/channel     [expr {$channel_width >= $target_channel}] "$channel_width um"
result settings/chains      [expr {$scan_chains == $target_chains && $scan_pclk_chain == $target_pclk_chain}] \
  "$scan_chains chains, pclk on chain $scan_pclk_chain"
set signal_ok [expr {[layer_index $min_signal_layer] >= 0 && [layer_index $max_signal_layer] == $top_signal}]
foreach layer [list $min_route_layer $min_clock_layer $north_pin_layer $west_pin_layer] {
  if {[layer_index $layer] < [layer_index $min_signal_layer] || [layer_index $layer] > $top_signal} {
    set signal_ok 0
  }
}
result settings/signal_layers $signal_ok \
  "signals $min_signal_layer to $max_signal_layer, routing from $min_route_layer, pins $north_pin_layer $west_pin_layer"
set supply_ok [expr {[layer_index $supply_pin_layer] == $top_supply}]
foreach layer $supply_layers {
  if {[layer_index $layer] <= $top_signal || [layer_index $layer] > $top_supply} { set supply_ok 0 }
}
result settings/supply_layers $supply_ok "power only on $supply_layers, pins on $supply_pin_layer"

# ------------------------------------------------------------------------------
# Utilization at floorplan
# ------------------------------------------------------------------------------
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set block [[$floorplan getChip] getBlock]
set area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set core [$block getCoreArea]
set start [expr {$area / (double([$core dx]) * [$core dy])}]
# Measured, since the outline is frozen. It must leave the global placement
# room below its density target.
result utilization [expr {$start > 0.0 && $start < $place_density}] \
  [format "%.2f%% of the core at floorplan, cells, taps and macros, below %.0f%%" \
    [expr {100.0 * $start}] [expr {100.0 * $place_density}]]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
read_db $placed_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set die_um2 [expr {[um [$die dx]] * [um [$die dy]]}]
result outline [expr {$aspect >= $aspect_min && $aspect <= $aspect_max && [$die dx] > [$die dy] &&
  $die_um2 >= $area_min && $die_um2 <= $area_max}] \
  [format "die %.3f x %.3f um, north edge long" [um [$die dx]] [um [$die dy]]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set halo [expr {round($target_halo * $dbu)}]
set channel [expr {round($target_channel * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
result macros/count [expr {[llength $macros] == 14}] "[llength $macros] macros"

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc corners {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [corners [$blockage getBBox]]
}
set rows {}
foreach row [$block getRows] {
  lappend rows [corners [$row getBBox]]
}
# Cells count against the keep-outs only once they stand on rows. After global
# placement they still overlap, and the blockage and the missing rows are what
# keeps them out.
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [lindex [$row getOrigin] 1] 1
}
set cells {}
set on_rows 0
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr placed
  if {[dict exists $row_heights [lindex [$inst getOrigin] 1]]} { incr on_rows }
  lappend cells [list [$inst getName] [corners [$inst getBBox]]]
}
set legal [expr {$placed > 0 && $on_rows == $placed}]
if {!$legal} {
  set cells {}
  puts "note: [expr {$placed - $on_rows}] of $placed cells are not on rows yet, so only blockages and rows are held to the keep-outs"
}

foreach macro $macros {
  set name [$macro getName]
  lassign [corners [$macro getBBox]] x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]

  set covered 0
  foreach blockage $blockages {
    lassign $blockage bx0 by0 bx1 by1
    if {$bx0 <= [lindex $keepout 0] && $by0 <= [lindex $keepout 1] &&
        $bx1 >= [lindex $keepout 2] && $by1 >= [lindex $keepout 3]} { set covered 1 }
  }
  set intruders {}
  foreach row $rows {
    if {[overlaps $row $keepout]} { lappend intruders row }
  }
  foreach cell $cells {
    if {[overlaps [lindex $cell 1] $keepout]} { lappend intruders [lindex $cell 0] }
  }
  result macros/keepout [expr {$covered && ![llength $intruders]}] \
    "$name: blockage [expr {$covered ? "present" : "missing"}], [llength $intruders] rows or cells inside"

  # The pin edge is the side of the master that holds its signal pins
  set master [$macro getMaster]
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
      }
    }
  }
  set west_in_master [expr {$sum / $count < [$master getWidth] / 2.0}]
  set orient [$macro getOrient]
  set upright [expr {$orient in {R0 MY}}]
  set faces_west [expr {$orient eq "R0" ? $west_in_master : !$west_in_master}]
  set lane [expr {$faces_west ? [list [expr {$x0 - $channel}] $y0 $x0 $y1] : [list $x1 $y0 [expr {$x1 + $channel}] $y1]}]
  set open [expr {[lindex $lane 0] >= [$core xMin] && [lindex $lane 2] <= [$core xMax]}]
  foreach other $macros {
    if {$other ne $macro && [overlaps [corners [$other getBBox]] $lane]} { set open 0 }
  }
  result macros/orientation [expr {$upright && $open}] \
    "$name: $orient, pins face [expr {$faces_west ? "west" : "east"}] into [expr {$open ? "a clear" : "a blocked"}] channel"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc expand {signals} {
  set bits {}
  foreach signal $signals {
    set found {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $signal} {
        lappend found [list -1 $name]
      } elseif {[string first "$signal\[" $name] == 0 && [regexp {\[(\d+)\]$} $name - bit]} {
        lappend found [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc on_track {layer axis center} {
  set grid [$::block findTrackGrid $layer]
  if {$grid eq "NULL"} { return 0 }
  set patterns [expr {$axis eq "x" ? [$grid getNumGridPatternsX] : [$grid getNumGridPatternsY]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX $index] : [$grid getGridPatternY $index]}] origin count step
    if {$center >= $origin && ($center - $origin) % $step == 0 && ($center - $origin) / $step < $count} { return 1 }
  }
  return 0
}

set north {}
set misplaced {}
set off_track {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expect west
  foreach prefix $north_prefixes {
    if {[string first $prefix $name] == 0} { set expect north }
  }
  set edge none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set center [expr {([$box xMin] + [$box xMax]) / 2}]
        set ok [expr {[$layer getDirection] eq "VERTICAL" && [on_track $layer x $center]}]
        lappend north [list $center $name]
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set ok [expr {[$layer getDirection] eq "HORIZONTAL" && [on_track $layer y $center]}]
      } else {
        set ok 0
      }
      if {!$ok || [layer_index [$layer getName]] > $top_signal} { lappend off_track $name }
    }
  }
  if {$edge ne $expect} { lappend misplaced "$name ($edge)" }
}
result pins/edges [expr {![llength $misplaced]}] \
  "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
result pins/tracks [expr {![llength $off_track]}] \
  "[llength $off_track] pins off track or on a wrong layer [lrange $off_track 0 4]"

set placed_order {}
foreach entry [lsort -integer -index 0 $north] {
  lappend placed_order [lindex $entry 1]
}
set expected_order [expand $north_order]
set first_difference ""
foreach placed $placed_order expected $expected_order {
  if {$placed ne $expected} {
    set first_difference "first difference: $placed where $expected is expected"
    break
  }
}
result pins/north_order [expr {$placed_order eq $expected_order}] \
  "[llength $placed_order] north pins against [llength $expected_order] listed $first_difference"

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set wrong {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set index [layer_index [$layer getName]]
      if {(!$supply && $index > $top_signal) || $index > $top_supply} { lappend wrong "[$net getName] [$layer getName]" }
    }
  }
  if {!$supply && [$net getWire] ne "NULL"} {
    set routed 1
  }
}
# The database gives a wire's layers only through its encoded shapes, so on
# a routed block the layers of the signal wiring are read from the DEF that
# the finishing stage writes beside the database. A routed block without
# that DEF fails the check rather than skipping it.
if {[info exists routed]} {
  set def [file rootname $::env(PLACED_DB)].def
  if {![file exists $def]} {
    lappend wrong "no DEF beside the routed database ($def)"
  } else {
    set channel [open $def]
    set in_nets 0
    set net_name ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*NETS\s+\d+} $line]} {
        set in_nets 1
        continue
      }
      if {$in_nets && [regexp {^\s*END NETS} $line]} {
        break
      }
      if {!$in_nets} continue
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set net_name $name
      }
      foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)} $line] {
        if {[layer_index $layer] > $top_signal} { lappend wrong "$net_name $layer" }
      }
    }
    close $channel
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
result layers/wires [expr {![llength $wrong]}] "[llength $wrong] signal shapes above $top_signal_layer [lrange $wrong 0 2]"
result layers/supply_pins [expr {$supply_pins eq $top_supply_layer}] "supply pins on [expr {[llength $supply_pins] ? $supply_pins : "no layer"}]"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
proc is_buffer {inst} { return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# The clock port behind a register, through the tree and its clock gates
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
    }
    set net [$input getNet]
  }
  return none
}

# Scan inputs and ports behind a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst [clock_of $inst]
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master] && ![regexp {^u_(core|apb)_reset_sync\.} [$inst getName]]} {
    lappend plain_flops [$inst getName]
  }
}
result scan/coverage [expr {![llength $plain_flops]}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] other flops outside the reset synchronizers [lrange $plain_flops 0 2]"

set lengths {}
set chained {}
set problems {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is not connected"
    lappend lengths 0
    continue
  }
  set net [$bterm getNet]
  set flops {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    set next [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[lsearch -exact $ports [list port scan_out\[$chain\]]] >= 0} {
      set end scan_out
    }
    if {[llength $next] != 1} break
    set flop [lindex $next 0 1]
    if {[dict exists $chained $flop]} {
      lappend problems "[$flop getName] is in chains [dict get $chained $flop] and $chain"
      break
    }
    dict set chained $flop $chain
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$end ne "scan_out"} { lappend problems "chain $chain does not reach scan_out\[$chain\]" }
  set clock [expr {$chain == $target_pclk_chain ? "pclk" : "core_clk"}]
  foreach flop $flops {
    if {[dict get $scan_flops $flop] ne $clock} {
      lappend problems "[$flop getName] on [dict get $scan_flops $flop] in chain $chain"
    }
  }
  if {[llength $flops] && [string match *_sync.* [[lindex $flops end] getName]]} {
    lappend problems "chain $chain ends on synchronizer flop [[lindex $flops end] getName]"
  }
  lappend lengths [llength $flops]
}

set core_lengths [lrange $lengths 0 [expr {$target_chains - 2}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
set pclk_flops 0
dict for {flop clock} $scan_flops {
  if {$clock eq "pclk"} { incr pclk_flops }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
result scan/chains [expr {![llength $problems]}] "[llength $problems] faults [lrange $problems 0 2]"
result scan/lengths [expr {$spread <= 1 && [lindex $lengths end] == $pclk_flops && $unchained == 0}] \
  "core_clk chains $core_lengths, pclk chain [lindex $lengths end] of $pclk_flops, $unchained unchained"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
