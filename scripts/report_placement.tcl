# ------------------------------------------------------------------------------
# report_placement.tcl    Unit placement against the floorplan regions
# ------------------------------------------------------------------------------
# openroad -no_init -exit scripts/report_placement.tcl
# PLACED_DB names the database, PLACEMENT_REPORT the report file.

proc input {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set placed_db   [input PLACED_DB build/fbc/4_place.odb]
set report_file [input PLACEMENT_REPORT build/fbc/reports/placement.txt]
set bins_x      8
set bins_y      4

set errors {}
proc fault {message} { lappend ::errors $message }

# ------------------------------------------------------------------------------
# Plan regions
# ------------------------------------------------------------------------------
# Regions of the specification, section 9.2 (Macros), drawn on the built
# floorplan: core 2.16 to 275.40 by 2.16 to 136.62 um, macro keep-outs of the
# two tiers from 32.148 to 122.652 um. A macro column is its pair with a 12 um
# channel on either side. The south-east corner is left to the clock tree and
# the repair cells, so it is no unit's region. The specification places no
# reset synchronizer, so those two may lie anywhere in the core.
#
# region          x0 (um)  y0 (um)  x1 (um)  y1 (um)  units
set plan {
  port_band         2.160  122.652  275.400  136.620  u_tile_former u_ref_fetch u_writer
  window_column     2.160   32.148   62.600  122.652  u_ref_fetch u_ref_decoder u_regs u_apb_bridge
  strip_tier       50.600   77.652  226.960  122.652  u_tile_former
  staging_column  214.960   32.148  275.400  122.652  u_writer
  south_centre     62.600   32.148  214.960   77.652  u_tile_former u_residual u_mode_select u_packer u_ref_decoder u_regs u_writer
  south_centre    112.160    2.160  214.960   32.148  u_tile_former u_residual u_mode_select u_packer u_writer
  south_west        2.160    2.160  112.160   32.148  u_ref_decoder u_regs u_apb_bridge
  core              2.160    2.160  275.400  136.620  u_core_reset_sync u_apb_reset_sync
}

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
if {![file readable $placed_db]} {
  puts "FAIL inputs: cannot read $placed_db"
  exit 1
}
read_db $placed_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# ------------------------------------------------------------------------------
# Plan table
# ------------------------------------------------------------------------------
set rectangles {}
set unit_regions {}
set line_number 0
foreach line [split $plan \n] {
  incr line_number
  if {[string trim $line] eq ""} continue
  set fields [regexp -inline -all {\S+} $line]
  lassign $fields region x0 y0 x1 y1
  set units [lrange $fields 5 end]
  set numbers 1
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} { set numbers 0 }
  }
  if {![regexp {^[a-z_]+$} $region] || !$numbers || ![llength $units]} {
    fault "plan line $line_number is not region x0 y0 x1 y1 units: [string trim $line]"
    continue
  }
  if {$x0 >= $x1 || $y0 >= $y1 || $x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 ||
      $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
    fault "plan line $line_number: $region $x0 $y0 $x1 $y1 is empty or leaves the core"
    continue
  }
  lappend rectangles [list $region $x0 $y0 $x1 $y1]
  foreach unit $units {
    if {![regexp {^u_\w+$} $unit]} {
      fault "plan line $line_number: $unit is not a unit name"
      continue
    }
    dict lappend unit_regions $unit [list $region $x0 $y0 $x1 $y1]
  }
}

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------
# A unit is a top-level instance of the netlist, read from the first part of
# each cell's name. Buffers that the tools added at the top belong to none.
set physical {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in $physical} continue
  if {![$inst isPlaced]} {
    fault "[$inst getName] is not placed"
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set unit [expr {[regexp {^(u_\w+)\.} $name - prefix] ? $prefix : "(top)"}]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set record [list $unit $x0 $y0 $x1 $y1 [expr {($x1 - $x0) * ($y1 - $y0)}]]
  if {[$master isBlock]} {
    lappend macros $record
  } else {
    lappend cells $record
  }
}

proc inside {x y rectangles} {
  foreach rectangle $rectangles {
    lassign $rectangle - x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

set stats {}
foreach cell $cells {
  lassign $cell unit x0 y0 x1 y1 area
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {![dict exists $stats $unit]} {
    dict set stats $unit [list 0 0.0 $x0 $y0 $x1 $y1 0.0 0.0 0.0]
  }
  lassign [dict get $stats $unit] count sum bx0 by0 bx1 by1 moment_x moment_y within
  if {$unit ne "(top)" && [dict exists $unit_regions $unit] && [inside $x $y [dict get $unit_regions $unit]]} {
    set within [expr {$within + $area}]
  }
  dict set stats $unit [list [incr count] [expr {$sum + $area}] \
    [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}] \
    [expr {$moment_x + $area * $x}] [expr {$moment_y + $area * $y}] $within]
}

set macro_centre {}
foreach macro $macros {
  lassign $macro unit x0 y0 x1 y1
  dict lappend macro_centre $unit [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Every unit of the design has a region, and every planned unit has cells
set units [lsort [lsearch -all -inline -not -exact [dict keys $stats] "(top)"]]
foreach unit $units {
  if {![dict exists $unit_regions $unit]} { fault "$unit has no region in the plan" }
}
foreach unit [dict keys $unit_regions] {
  if {![dict exists $stats $unit]} { fault "$unit of the plan has no cells in $placed_db" }
}
dict for {unit -} $macro_centre {
  if {![dict exists $stats $unit]} { fault "macros of $unit but no cells of it" }
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
set report [list "placement of $placed_db" ""]
lappend report [format "%-18s %7s %9s  %-31s  %-15s %9s %8s %11s" \
  unit cells "area um2" "box x0 y0 x1 y1 (um)" "centroid (um)" "in region" macros "to macros"]
set total_count 0
set total_area  0.0
foreach unit [concat $units [expr {[dict exists $stats "(top)"] ? "(top)" : ""}]] {
  lassign [dict get $stats $unit] count area bx0 by0 bx1 by1 moment_x moment_y within
  set total_count [expr {$total_count + $count}]
  set total_area  [expr {$total_area + $area}]
  set cx [expr {$moment_x / $area}]
  set cy [expr {$moment_y / $area}]
  set share [expr {$unit eq "(top)" || ![dict exists $unit_regions $unit] ? "n/a" : [format "%.1f%%" [expr {100.0 * $within / $area}]]}]
  set owned 0
  set distance n/a
  if {[dict exists $macro_centre $unit]} {
    set centres [dict get $macro_centre $unit]
    set owned [llength $centres]
    set mx 0.0
    set my 0.0
    foreach centre $centres {
      set mx [expr {$mx + [lindex $centre 0] / $owned}]
      set my [expr {$my + [lindex $centre 1] / $owned}]
    }
    set distance [format "%.1f um" [expr {hypot($cx - $mx, $cy - $my)}]]
  }
  lappend report [format "%-18s %7d %9.1f  %6.1f %6.1f %6.1f %6.1f    %6.1f %6.1f  %9s %8d %11s" \
    $unit $count $area $bx0 $by0 $bx1 $by1 $cx $cy $share $owned $distance]
}
lappend report [format "%-18s %7d %9.1f" total $total_count $total_area]

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Free area is the rows inside the region, so macros and their keep-outs are
# left out of it
proc overlap {a0 a1 b0 b1} { return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}] }

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc row_area {x0 y0 x1 y1} {
  set area 0.0
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1
    set area [expr {$area + [overlap $x0 $x1 $rx0 $rx1] * [overlap $y0 $y1 $ry0 $ry1]}]
  }
  return $area
}

lappend report "" [format "%-16s %10s %10s %8s %14s  %s" region "rows um2" "cells um2" density "planned units" units]
foreach region [lsort -unique [lsearch -all -inline -index 0 -subindices $rectangles *]] {
  set parts [lsearch -all -inline -index 0 $rectangles $region]
  set planned {}
  dict for {unit list} $unit_regions {
    if {[lsearch -index 0 $list $region] >= 0} { lappend planned $unit }
  }
  set free 0.0
  foreach part $parts {
    set free [expr {$free + [row_area {*}[lrange $part 1 4]]}]
  }
  set used 0.0
  set used_planned 0.0
  foreach cell $cells {
    lassign $cell unit x0 y0 x1 y1 area
    if {[inside [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $parts]} {
      set used [expr {$used + $area}]
      if {$unit in $planned} { set used_planned [expr {$used_planned + $area}] }
    }
  }
  if {$free <= 0.0} {
    fault "region $region holds no rows"
    continue
  }
  lappend report [format "%-16s %10.1f %10.1f %7.1f%% %13.1f%%  %s" $region $free $used \
    [expr {100.0 * $used / $free}] [expr {$used > 0.0 ? 100.0 * $used_planned / $used : 0.0}] $planned]
}

# ------------------------------------------------------------------------------
# Density map
# ------------------------------------------------------------------------------
set bin_w [expr {($core_x1 - $core_x0) / $bins_x}]
set bin_h [expr {($core_y1 - $core_y0) / $bins_y}]
set bin_area {}
set bin_unit {}
foreach cell $cells {
  lassign $cell unit x0 y0 x1 y1 area
  set column [expr {min($bins_x - 1, max(0, int((($x0 + $x1) / 2.0 - $core_x0) / $bin_w)))}]
  set line   [expr {min($bins_y - 1, max(0, int((($y0 + $y1) / 2.0 - $core_y0) / $bin_h)))}]
  dict set bin_area $column,$line [expr {[dict exists $bin_area $column,$line] ? [dict get $bin_area $column,$line] + $area : $area}]
  dict set bin_unit $column,$line $unit [expr {[dict exists $bin_unit $column,$line $unit] ? [dict get $bin_unit $column,$line $unit] + $area : $area}]
}

lappend report "" [format "cell area over free row area, %d x %d bins of %.1f x %.1f um, north at the top, macros and keep-outs excluded" \
  $bins_x $bins_y $bin_w $bin_h]
set header [format "%-8s" "y \\ x"]
for {set column 0} {$column < $bins_x} {incr column} {
  append header [format " %13s" [format "%.0f-%.0f" [expr {$core_x0 + $column * $bin_w}] [expr {$core_x0 + ($column + 1) * $bin_w}]]]
}
set density_lines [list $header]
set unit_lines    [list $header]
for {set line [expr {$bins_y - 1}]} {$line >= 0} {incr line -1} {
  set label [format "%-8s" [format "%.0f-%.0f" [expr {$core_y0 + $line * $bin_h}] [expr {$core_y0 + ($line + 1) * $bin_h}]]]
  set density_text $label
  set unit_text    $label
  for {set column 0} {$column < $bins_x} {incr column} {
    set x0 [expr {$core_x0 + $column * $bin_w}]
    set y0 [expr {$core_y0 + $line * $bin_h}]
    set free [row_area $x0 $y0 [expr {$x0 + $bin_w}] [expr {$y0 + $bin_h}]]
    set used [expr {[dict exists $bin_area $column,$line] ? [dict get $bin_area $column,$line] : 0.0}]
    append density_text [format " %13s" [expr {$free > 0.0 ? [format "%.1f%%" [expr {100.0 * $used / $free}]] : "no rows"}]]
    set largest -
    set largest_area 0.0
    if {[dict exists $bin_unit $column,$line]} {
      dict for {unit area} [dict get $bin_unit $column,$line] {
        if {$area > $largest_area} {
          set largest $unit
          set largest_area $area
        }
      }
    }
    append unit_text [format " %13s" [string range [regsub {^u_} $largest {}] 0 12]]
  }
  lappend density_lines $density_text
  lappend unit_lines $unit_text
}
lappend report {*}$density_lines "" "largest unit by cell area in each bin" {*}$unit_lines

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach message $errors {
  lappend report "FAIL $message"
}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $report \n]
close $handle
puts [join $report \n]
if {[llength $errors]} {
  puts "report_placement: failed"
  exit 1
}
puts "report_placement: written to $report_file"
exit 0
