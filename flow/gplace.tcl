# ------------------------------------------------------------------------------
# gplace.tcl    Timing-driven global placement and scan stitching
# ------------------------------------------------------------------------------
source flow/settings.tcl
source flow/load.tcl
source flow/scan.tcl

set out $::env(BUILD_DIR)
set reports $out/reports
load_design $out/3_pdn.odb

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------
# One tie cell for each load, then the buffers that ABC left, which only blur
# the timing-driven placement
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  repair_tie_fanout [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]/$cell/$pin
}
remove_buffers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -force_center_initial_place
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chains [stitch_scan_chains]
set handle [open $reports/scan_chains.txt w]
puts $handle [format "%-6s %7s  %-48s %s" chain length first last]
foreach chain $chains {
  puts $handle [format "%-6d %7d  %-48s %s" {*}$chain]
}
close $handle
puts [exec cat $reports/scan_chains.txt]

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every endpoint is timed once the chains are stitched, and no loop or clock is
# left open. check_setup also lists the endpoints that only the asynchronous
# ports reach, whose set_max_delay does bound them, so an endpoint counts as
# open only where it has no slack.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_output_delay
set setup_log [utl::teeStringEnd]
set open {}
set other {}
foreach line [split $setup_log \n] {
  if {[regexp {^  (\S+)$} $line - name]} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin] || [get_property $pin slack_max] eq "INF"} { lappend open $name }
  } elseif {[regexp {^Warning} $line] && ![regexp {unconstrained endpoints} $line]} {
    lappend other $line
  }
}
if {[llength $open] || [llength $other]} {
  error "check_setup: [llength $open] open endpoints [lrange $open 0 4] [join $other {; }]"
}

# Macros are fixed, inside the core, on the manufacturing grid and apart
set block [ord::get_db_block]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { error "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "macro $name lies outside the core" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { error "macro $name is off the manufacturing grid" }
  foreach other $boxes {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      error "macros $name and $other_name overlap"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cells are not on rows yet, so only their supply nets are checked here
global_connect
check_supplies 0
write_db $out/4_gplace.odb

