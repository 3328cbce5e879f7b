# ------------------------------------------------------------------------------
# floorplan.tcl    Die, macros, rows, taps, pins and scan flops
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl

set out $::env(BUILD_DIR)
foreach lef [kit_lefs] {
  read_lef $lef
}
read_corners
read_verilog $out/1_synth.v
link_design fbc

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# Every plain flop becomes its scan twin before the core is sized, so that the
# starting utilization counts the scan area
set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped to SDFH"

# ------------------------------------------------------------------------------
# Core and die size
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 14} {
  error "expected 14 $macro_master macros, found [llength $macros]"
}

# The outline is frozen in the limits, 2:1 with the north edge long
set m $core_margin
set row_h [um [[$db findMaster $tap_master] getHeight]]
set rows  [expr {($die_height - 2.0 * $m) / $row_h}]
if {abs($rows - round($rows)) > 1e-6} {
  error "die height $die_height um holds no whole number of $row_h um rows"
}
set die_w $die_width
set die_h $die_height

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $m $m [expr {$die_w - $m}] [expr {$die_h - $m}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $die_w $die_h]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Pairs stand back to back with their pin edges facing out: the west macro of a
# pair in R0 (pins west), the east one in MY (pins east). Strip pairs fill the
# centre of the upper tier, window pairs its west end and staging pairs its east
# end, each with its second pair in the lower tier underneath.
set macro_by_name {}
foreach inst $macros {
  if {![regexp {^u_(tile_former\.u_strip|ref_fetch\.u_window|writer\.u_staging)_ram(\d)\.u_macro$} \
          [string map {\\ ""} [$inst getName]] - buffer index]} {
    error "unexpected macro [$inst getName]"
  }
  dict set macro_by_name [lindex [split $buffer _.] end-0] $index $inst
}
set macro_w [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_h [um [[[lindex $macros 0] getMaster] getHeight]]
set pair_w  [expr {2.0 * $macro_w + $pair_gap}]

set tier1_y [expr {$core_y1 - $port_band - $macro_halo - $macro_h}]
set tier2_y [expr {$tier1_y - $tier_gap - $macro_h}]
set window_x  [expr {$core_x0 + $channel_width}]
set staging_x [expr {$core_x1 - $channel_width - $pair_w}]
set strip_gap [expr {($staging_x - $window_x - 4.0 * $pair_w) / 4.0}]
if {$strip_gap < $channel_width} {
  error [format "channels between strip pairs are %.2f um, under %.1f um" $strip_gap $channel_width]
}
if {$tier2_y - $macro_halo < $core_y0 + $min_row_stack} {
  error [format "the lower tier leaves %.2f um of rows below it" [expr {$tier2_y - $macro_halo - $core_y0}]]
}

proc place_pair {west east x y} {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $::macro_w + $::pair_gap}] $y] -orientation MY
}

place_pair [dict get $macro_by_name window 0]  [dict get $macro_by_name window 1]  $window_x  $tier1_y
place_pair [dict get $macro_by_name window 2]  [dict get $macro_by_name window 3]  $window_x  $tier2_y
place_pair [dict get $macro_by_name staging 0] [dict get $macro_by_name staging 1] $staging_x $tier1_y
place_pair [dict get $macro_by_name staging 2] [dict get $macro_by_name staging 3] $staging_x $tier2_y
for {set pair 0} {$pair < 3} {incr pair} {
  set x [expr {$window_x + $pair_w + $strip_gap + $pair * ($pair_w + $strip_gap)}]
  place_pair [dict get $macro_by_name strip [expr {2 * $pair}]] [dict get $macro_by_name strip [expr {2 * $pair + 1}]] $x $tier1_y
}

# Keep-out of one halo around every macro
set halo [dbu $macro_halo]
set keepouts {}
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  odb::dbBlockage_create $block {*}$keepout
  lappend keepouts $keepout
  puts [format "macro %-36s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Rows in a stack under 14 um between a keep-out and another keep-out or the
# core edge are removed. Such short rows would sit beside a macro without taps.
set stack_min [dbu $min_row_stack]
proc stack_height {x0 x1 y0 y1} {
  set below [[$::block getCoreArea] yMin]
  set above [[$::block getCoreArea] yMax]
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$kx0 >= $x1 || $kx1 <= $x0} continue
    if {$ky1 <= $y0} { set below [expr {max($below, $ky1)}] }
    if {$ky0 >= $y1} { set above [expr {min($above, $ky0)}] }
  }
  return [expr {$above - $below}]
}

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set edges [list [$box xMin] [$box xMax]]
  foreach keepout $keepouts {
    foreach x [list [lindex $keepout 0] [lindex $keepout 2]] {
      if {$x > [$box xMin] && $x < [$box xMax]} { lappend edges $x }
    }
  }
  set edges [lsort -integer -unique $edges]
  set keep {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    if {[stack_height $x0 $x1 [$box yMin] [$box yMax]] >= $stack_min} {
      if {[llength $keep] && [lindex $keep end 1] == $x0} {
        lset keep end 1 $x1
      } else {
        lappend keep [list $x0 $x1]
      }
    }
  }
  if {$keep eq [list [list [$box xMin] [$box xMax]]]} continue

  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set pitch  [$site getWidth]
  set y      [$box yMin]
  set x_min  [$box xMin]
  odb::dbRow_destroy $row
  incr removed
  set part 0
  foreach span $keep {
    lassign $span x0 x1
    set first [expr {($x0 - $x_min + $pitch - 1) / $pitch}]
    set count [expr {($x1 - $x_min) / $pitch - $first}]
    if {$count <= 0} continue
    odb::dbRow_create $block ${name}_$part $site [expr {$x_min + $first * $pitch}] $y $orient HORIZONTAL $count $pitch
    incr part
  }
}
puts "rows: $removed rows trimmed to stacks of at least $min_row_stack um"

# ------------------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
proc port_bits {signals} {
  set bits {}
  foreach signal $signals {
    set found {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {$name eq $signal} {
        lappend found [list 0 $name]
      } elseif {[regexp "^[string map {\[ \\\[} $signal]\\\[(\\d+)\\\]$" $name - bit]} {
        lappend found [list $bit $name]
      }
    }
    if {![llength $found]} { error "no port $signal" }
    foreach entry [lsort -integer -index 0 $found] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

proc track_grid {layer direction} {
  set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
  if {$direction eq "x"} {
    return [list [um [lindex [$grid getGridPatternX 0] 0]] [um [lindex [$grid getGridPatternX 0] 2]]]
  }
  return [list [um [lindex [$grid getGridPatternY 0] 0]] [um [lindex [$grid getGridPatternY 0] 2]]]
}

proc spread_pins {pins layer direction low high fixed} {
  lassign [track_grid $layer $direction] origin pitch
  set count [llength $pins]
  set step [expr {($high - $low) / ($count - 1)}]
  set last ""
  set index 0
  foreach pin $pins {
    set track [expr {round(($low + $index * $step - $origin) / $pitch)}]
    if {$track eq $last} { error "pins $pin and its neighbour share a track on $layer" }
    set last $track
    set position [expr {$origin + $track * $pitch}]
    if {$direction eq "x"} {
      place_pin -pin_name $pin -layer $layer -location [list $position $fixed] \
        -pin_size [list 0.024 $::pin_length]
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $position] \
        -pin_size [list $::pin_length 0.024]
    }
    incr index
  }
}

set north_pins [port_bits $north_order]
set west_pins  [port_bits $west_order]
if {[llength $north_pins] + [llength $west_pins] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $north_pins] - [llength $west_pins]}] ports have no edge"
}
spread_pins $north_pins $north_pin_layer x $core_x0 $core_x1 [expr {$die_h - $pin_length / 2.0}]
spread_pins [lreverse $west_pins] $west_pin_layer y $core_y0 $core_y1 [expr {$pin_length / 2.0}]
puts "pins: [llength $north_pins] north on $north_pin_layer, [llength $west_pins] west on $west_pin_layer"

# ------------------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------------------
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $out/reports/floorplan.txt w]
puts $report [format "%-28s %12.1f" "cell area (um2)"            $cell_area]
puts $report [format "%-28s %12.1f" "macro area (um2)"           $macro_area]
puts $report [format "%-28s %12.1f" "core area (um2)"            $core_area]
puts $report [format "%-28s %12.3f" "die width (um)"             $die_w]
puts $report [format "%-28s %12.3f" "die height (um)"            $die_h]
puts $report [format "%-28s %12.2f" "utilization, sized (%)"     [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-28s %12.2f" "utilization, with taps (%)" [expr {100.0 * $placed_area / $core_area}]]
puts $report [format "%-28s %12d"   "scan flops"                 $swapped]
close $report
puts [exec cat $out/reports/floorplan.txt]

write_db $out/2_floorplan.odb
